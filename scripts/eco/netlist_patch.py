#!/usr/bin/env python3
"""Functional patch of a gate-level netlist towards a resynthesized reference.

Both netlists are simulated on the same random values of their common leaves (ports,
register states and macro outputs). A register input, macro input or output port
whose value differs is a changed sink. Its new logic is copied from the reference,
gate by gate, until a net of the reference has the value of an existing net, which is
then reused. Gates of the old netlist left without loads are listed for removal.

The result is checked only by simulation here. The patched netlist must be proved
equal to the reference by the equivalence checker.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# LIBERTY

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text or None
        self.clocks = set()
        self.sequential = False
        self.state = {}         # ff variables: True where it equals the captured D
        self.buses = {}         # bus name -> direction
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        depth = 0
        pin_depth = None
        bus_depth = None
        with open_text(path) as source:
            for line in source:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and depth <= 2:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                match_ff = re.match(r'(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', stripped)
                if match_ff and cell:
                    cell.sequential = True
                    first, second = match_ff.group(2), match_ff.group(3)
                    cell.state[first] = True
                    cell.state[second] = False
                match_next = re.match(r'(next_state|data_in)\s*:\s*"([^"]*)"', stripped)
                if match_next and cell:
                    cell.next_state = match_next.group(2)
                if "clock_gating_integrated_cell" in stripped and cell:
                    cell.sequential = True
                match_bus = re.match(r'bus\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match_bus and cell:
                    bus = match_bus.group(1)
                    bus_depth = depth
                match_pin = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match_pin and cell:
                    pin = match_pin.group(1)
                    pin_depth = depth
                match_dir = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match_dir and cell:
                    direction = match_dir.group(1)
                    if pin is not None and bus is None:
                        if direction == "input":
                            cell.inputs.append(pin)
                        elif direction == "output":
                            cell.outputs.setdefault(pin, None)
                    elif bus is not None and pin is None:
                        cell.buses[bus] = direction
                match_fn = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match_fn and cell and pin is not None and bus is None:
                    cell.outputs[pin] = match_fn.group(1)
                if re.match(r'clock\s*:\s*true', stripped) and cell and pin is not None:
                    cell.clocks.add(pin)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if bus is not None and depth <= bus_depth:
                    bus = None
    for cell in cells.values():
        polarize(cell)
    return cells


def polarize(cell):
    """Take the register's state as the value captured from D in functional mode.

    A state variable that holds the complement of D (next_state "!D", or a scan
    flop's next state with SE at 0) is marked as inverted."""
    if not cell.state or not cell.next_state or "D" not in cell.inputs:
        return
    function = eval("lambda v, MASK: " + compile_function(cell.next_state))
    values = {pin: 0 for pin in cell.inputs}
    values["D"] = 1
    if function(values, 1) & 1:
        return
    values["D"] = 0
    if not function(values, 1) & 1:
        raise SystemExit("%s: next state does not follow D" % cell.name)
    for variable in cell.state:
        cell.state[variable] = not cell.state[variable]


def compile_function(text):
    """Liberty boolean text to a Python expression over pins, with MASK for ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = expression()
            assert take() == ")", text
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&", "(", "!") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, product())
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, xor())
        return value

    result = expression()
    assert position == len(tokens), text
    return result


# VERILOG

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([(){}\[\]:,.;=])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1), True))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2), False))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3), False))
        elif match.group(4) is not None:
            tokens.append(("num", match.group(4), False))
        else:
            tokens.append(("sym", match.group(5), False))
    return tokens


def const_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, top, cells):
        self.cells = cells
        self.ports = {}          # port bit -> direction
        self.ranges = {}
        self.instances = {}      # name -> (cell, {pin bit: net})
        self.order = []
        self.read(path, top)
        self.link()

    def read(self, path, top):
        tokens = tokenize(open(path).read())
        index = 0
        in_top = False
        statement = []
        for token in tokens:
            if token == ("id", "module", False):
                statement = [token]
                continue
            if token == ("id", "endmodule", False):
                in_top = False
                statement = []
                continue
            statement.append(token)
            if token == ("sym", ";", False):
                if statement[0] == ("id", "module", False):
                    in_top = statement[1][1] == top
                elif in_top:
                    self.statement(statement)
                statement = []

    def bits(self, tokens, position):
        """One expression from position: returns (list of net bits MSB first, next)."""
        kind, text, escaped = tokens[position]
        if (kind, text) == ("sym", "{"):
            result = []
            position += 1
            while True:
                part, position = self.bits(tokens, position)
                result.extend(part)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                assert tokens[position][1] == "}"
                return result, position + 1
        if kind == "const":
            return const_bits(text), position + 1
        assert kind == "id", tokens[position]
        name = text
        position += 1
        if not escaped and position < len(tokens) and tokens[position][1] == "[":
            high = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                low = int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
            return ["%s[%d]" % (name, high)], position + 3
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
        return [name], position

    def statement(self, tokens):
        head = tokens[0][1]
        if head in ("input", "output", "wire", "inout"):
            position = 1
            width = None
            if tokens[position][1] == "[":
                width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ";":
                if tokens[position][0] == "id":
                    name = tokens[position][1]
                    if width:
                        self.ranges[name] = width
                    if head in ("input", "output"):
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports["%s[%d]" % (name, bit)] = head
                        else:
                            self.ports[name] = head
                position += 1
            return
        if head == "assign":
            left, position = self.bits(tokens, 1)
            assert tokens[position][1] == "="
            right, position = self.bits(tokens, position + 1)
            for target, source in zip(left, right):
                name = "assign:%s" % target
                self.instances[name] = ("=assign", {"A": source, "Y": target})
                self.order.append(name)
            return
        cell = head
        name = tokens[1][1]
        assert tokens[2][1] == "(", tokens[:4]
        pins = {}
        position = 3
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            assert tokens[position][1] == ".", tokens[position]
            pin = tokens[position + 1][1]
            assert tokens[position + 2][1] == "("
            position += 3
            if tokens[position][1] == ")":
                position += 1
                continue
            nets, position = self.bits(tokens, position)
            assert tokens[position][1] == ")"
            position += 1
            if len(nets) == 1 and self.pin_width(cell, pin) <= 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
        self.instances[name] = (cell, pins)
        self.order.append(name)

    def pin_width(self, cell, pin):
        library = self.cells.get(cell)
        if library and pin in library.buses:
            return 2
        return 1

    def direction(self, cell, pin):
        if cell == "=sink":
            return "input"
        if cell == "=assign":
            return "output" if pin == "Y" else "input"
        library = self.cells[cell]
        base = pin.split("[")[0]
        if pin in library.outputs or base in library.outputs:
            return "output"
        if pin in library.inputs or base in library.inputs:
            return "input"
        if base in library.buses:
            return library.buses[base]
        raise KeyError("%s has no pin %s" % (cell, pin))

    def link(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.order:
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("port", port))

    def support(self, net):
        """The leaves that a net depends on: ports, register states and macro outputs."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.supports[current] = frozenset([current])
                stack.pop()
                continue
            name, pin = source
            kind = self.kind(name)
            if kind == "seq":
                library = self.cells[self.instances[name][0]]
                function = (library.outputs.get(pin) or "").strip("() ")
                key = "reg:%s" % name if function in library.state else "out:%s/%s" % (name, pin)
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            if kind == "macro":
                self.supports[current] = frozenset(["out:%s/%s" % (name, pin)])
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs = [n for p, n in pins.items() if self.direction(cell, p) == "input"]
            pending = [n for n in inputs if n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*[self.supports[n] for n in inputs])
            stack.pop()
        return self.supports[net]

    def kind(self, name):
        cell = self.instances[name][0]
        if cell == "=assign":
            return "comb"
        library = self.cells[cell]
        if library.sequential:
            return "seq"
        if library.buses or any(function is None for function in library.outputs.values()):
            return "macro"
        return "comb"


# SIMULATION

class Simulator:
    def __init__(self, netlist, leaves, patterns):
        self.netlist = netlist
        self.leaves = leaves
        self.mask = (1 << patterns) - 1
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.functions = {}
        self.missing = []

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.mask.bit_length())
        return self.leaves[key]

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                key = current if current in self.netlist.ports else "undriven:%s" % current
                if key != current:
                    self.missing.append(current)
                self.value[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.netlist.instances[name]
            kind = self.netlist.kind(name)
            if kind == "seq":
                library = self.netlist.cells[cell]
                function = (library.outputs.get(pin) or "").strip("() ")
                state = self.leaf("reg:%s" % name)
                if function in library.state:
                    self.value[current] = state if library.state[function] else state ^ self.mask
                else:
                    self.value[current] = self.leaf("out:%s/%s" % (name, pin))
                stack.pop()
                continue
            if kind == "macro":
                self.value[current] = self.leaf("out:%s/%s" % (name, pin))
                stack.pop()
                continue
            inputs = [pins[p] for p in pins if self.netlist.direction(cell, p) == "input"]
            pending = [n for n in inputs if n not in self.value]
            if pending:
                stack.extend(pending)
                continue
            self.evaluate(name)
            stack.pop()
        return self.value[net]

    def evaluate(self, name):
        cell, pins = self.netlist.instances[name]
        values = {pin: self.value[net] for pin, net in pins.items()
                  if self.netlist.direction(cell, pin) == "input"}
        if cell == "=assign":
            self.value[pins["Y"]] = values["A"]
            return
        library = self.netlist.cells[cell]
        for pin, text in library.outputs.items():
            if pin not in pins:
                continue
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = eval("lambda v, MASK: " + compile_function(text))
            self.value[pins[pin]] = self.functions[key](values, self.mask)


# SINKS

def sinks(netlist):
    """Every compared input: register data, macro inputs and output ports."""
    result = {}
    for name in netlist.order:
        cell, pins = netlist.instances[name]
        kind = netlist.kind(name)
        if kind == "comb":
            continue
        library = netlist.cells[cell]
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "input":
                continue
            base = pin.split("[")[0]
            if base in library.clocks or pin in library.clocks:
                continue
            if kind == "seq" and pin not in ("D", "ENA"):
                continue
            result["%s/%s" % (name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result["port:%s" % port] = port
    return result


def apply_bias(leaves, patterns, bias):
    """Drive words of registers to given values in a random share of the patterns."""
    for word, values in bias:
        for value in values:
            chosen = random.getrandbits(patterns) & random.getrandbits(patterns)
            for bit, key in enumerate(word):
                if key not in leaves:
                    continue
                if (value >> bit) & 1:
                    leaves[key] |= chosen
                else:
                    leaves[key] &= ~chosen


def bias_words(netlist, specs):
    """'prefix=value,value' with the register's bits found by name."""
    words = []
    for spec in specs:
        prefix, values = spec.split("=")
        found = {}
        for name in netlist.instances:
            match = re.match(re.escape(prefix) + r"\[(\d+)\]\$", name)
            if match:
                found[int(match.group(1))] = "reg:%s" % name
            elif name.startswith(prefix + "$"):
                found[0] = "reg:%s" % name
        if not found:
            sys.exit("bias %s matches no register" % prefix)
        word = [found.get(bit) for bit in range(max(found) + 1)]
        words.append((word, [int(v, 0) for v in values.split(",")]))
    return words


# PATCH

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def odb_net(net, netlist):
    base = net.split("[")[0]
    if net in netlist.ports or (base in netlist.ranges and "[" in net):
        return net
    return odb_name(net)


class Patch:
    def __init__(self, old, new, old_sim, new_sim, prefix, low, high, skip=()):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.prefix = prefix
        self.index = {}
        self.memo = {}
        self.added = []          # (name, cell, {pin: net})
        self.nets = []
        self.count = 0
        self.cells_made = 0
        self.low = low
        self.high = high
        for net in old.driver:
            if net not in skip:
                self.index.setdefault(old_sim.net(net), []).append(net)
        for port, direction in old.ports.items():
            if direction == "input":
                self.index.setdefault(old_sim.net(port), []).append(port)
        self.skip = set(skip)

    def balanced(self, value):
        ones = bin(value).count("1")
        total = self.old_sim.mask.bit_length()
        return self.low * total <= ones <= self.high * total

    def new_cell_name(self):
        self.cells_made += 1
        return "%s_cell_%d" % (self.prefix, self.cells_made)

    def new_net_name(self):
        self.count += 1
        name = "%s_net_%d" % (self.prefix, self.count)
        self.nets.append(name)
        return "new:" + name

    def gate(self, old_net, form, register):
        """A gate of an old net with a new register's state."""
        cell, pins = self.new.instances[register]
        outputs = {pin: net for pin, net in pins.items() if self.new.direction(cell, pin) == "output"}
        library = self.new.cells[cell]
        pin, net = sorted(outputs.items())[0]
        positive = library.state.get((library.outputs[pin] or "").strip("() "), True)
        state_net = self.memo[net]
        if form in ("and_not", "or_not") == positive:
            inverted = self.new_net_name()
            self.added.append((self.new_cell_name(), "INVx1_ASAP7_75t_R",
                               {"A": state_net, "Y": inverted}))
            state_net = inverted
        output = self.new_net_name()
        master = "AND2x2_ASAP7_75t_R" if form.startswith("and") else "OR2x2_ASAP7_75t_R"
        self.added.append((self.new_cell_name(), master,
                           {"A": "old:" + old_net, "B": state_net, "Y": output}))
        return output

    def find(self, value, support, exact):
        """An old net with the value and the leaves; exact where the value is rare."""
        for candidate in self.index.get(value, []):
            if candidate in self.skip:
                continue
            leaves = self.old.support(candidate)
            if leaves == support or (not exact and support <= leaves):
                return candidate
        return None

    def build(self, net):
        """Old-netlist net that carries the reference's net."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            return "const:" + net[-1]
        value = self.new_sim.net(net)
        mask = self.new_sim.mask
        source = self.new.driver.get(net)
        support = self.new.support(net)
        # A net is reused only where it has the same value on every pattern and every
        # leaf of the reference: a wide OR is 1 on nearly every pattern, whatever it
        # misses. Extra leaves of the old net are left to the proof.
        leaf = source is None or self.new.kind(source[0]) != "comb"
        if not support and value in (0, mask):
            self.memo[net] = "const:%d" % (value == mask)
            return self.memo[net]
        exact = not (self.balanced(value) or leaf)
        match = self.find(value, support, exact)
        if match:
            self.memo[net] = "old:" + match
            return self.memo[net]
        match = self.find(value ^ mask, support, exact)
        if match:
            output = self.new_net_name()
            self.added.append((self.new_cell_name(), "INVx1_ASAP7_75t_R",
                               {"A": "old:" + match, "Y": output}))
            self.memo[net] = output
            return output
        if source is None or self.new.kind(source[0]) != "comb":
            raise SystemExit("no net of the old netlist carries %s, driven by %s" % (net, source))
        name, pin = source
        cell, pins = self.new.instances[name]
        instance = self.new_cell_name()
        outputs = {}
        for other_pin, other_net in pins.items():
            if self.new.direction(cell, other_pin) == "output":
                outputs[other_pin] = self.new_net_name()
                self.memo[other_net] = outputs[other_pin]
        connections = dict(outputs)
        for input_pin, input_net in pins.items():
            if self.new.direction(cell, input_pin) == "input":
                connections[input_pin] = self.build(input_net)
        self.added.append((instance, cell, connections))
        return self.memo[net]


def sweep(old, disconnected, patch):
    """Combinational gates of the old netlist whose outputs drive nothing any more."""
    loads = {net: list(items) for net, items in old.loads.items()}
    for name, cell, pins in patch.added:
        for pin, net in pins.items():
            if net.startswith("old:") and old.direction(cell, pin) == "input":
                loads.setdefault(net[4:], []).append((name, pin))
    for net, load in disconnected:
        loads[net] = [item for item in loads.get(net, []) if item != load]
    removed = []
    work = [net for net, load in disconnected]
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        source = old.driver.get(net)
        if source is None or source[0].startswith("assign:"):
            continue
        name = source[0]
        if name in removed or old.kind(name) != "comb":
            continue
        cell, pins = old.instances[name]
        outputs = [n for p, n in pins.items() if old.direction(cell, p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if old.direction(cell, pin) == "input" and not input_net.startswith("1'b"):
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != name]
                work.append(input_net)
    return removed


# REWIRING
# A net of the old netlist that equals a reference net wherever the change is not
# seen at any sink is a cut point: its loads move to a copy of the reference net,
# which reuses the old logic up to the change. A cut is kept only where it mends
# changed sinks and spoils none.

def fanout_sinks(netlist, net, sink_of):
    seen = set()
    found = set()
    work = [net]
    while work:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            key = sink_of.get((name, pin))
            if key:
                found.add(key)
            elif name != "port" and netlist.kind(name) == "comb":
                cell, pins = netlist.instances[name]
                for other_pin, other_net in pins.items():
                    if netlist.direction(cell, other_pin) == "output":
                        work.append(other_net)
    return found


def levels(netlist):
    level = {}

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None or netlist.kind(source[0]) != "comb":
                level[current] = 0
                stack.pop()
                continue
            cell, pins = netlist.instances[source[0]]
            inputs = [n for p, n in pins.items() if netlist.direction(cell, p) == "input"
                      and not n.startswith("1'b")]
            pending = [n for n in inputs if n not in level]
            if pending:
                stack.extend(pending)
                continue
            level[current] = 1 + max([level[n] for n in inputs] or [0])
            stack.pop()
        return level[net]
    return of


def find_cuts(old, new, leaves, patterns, old_sinks, new_sinks, changed, old_sim, new_sim, balanced,
              new_registers):
    mask = (1 << patterns) - 1
    quiet = mask
    for key in changed:
        quiet &= ~(old_sim.net(old_sinks[key]) ^ new_sim.net(new_sinks[key]))
    quiet &= mask
    total = bin(quiet).count("1")
    low, high = balanced

    def usable(value):
        ones = bin(value & quiet).count("1")
        return low * total <= ones <= high * total

    full = set()
    restricted = defaultdict(list)
    for net in old.driver:
        value = old_sim.net(net)
        full.add(value)
        if usable(value):
            restricted[value & quiet].append(net)
    sink_of = {}
    for key, net in old_sinks.items():
        if key.startswith("port:"):
            continue
        name, pin = key.rsplit("/", 1)
        sink_of[(name, pin)] = key
    for port, direction in old.ports.items():
        if direction == "output":
            sink_of[("port", port)] = "port:%s" % port

    overrides = {}
    pending = set(changed)
    cuts = []

    # GATED CUTS
    # First an old net gated by a new register: one gate, and the net's loads moved.
    fanin = set()
    work = [old_sinks[key] for key in changed]
    while work:
        net = work.pop()
        if net in fanin:
            continue
        fanin.add(net)
        source = old.driver.get(net)
        if source and old.kind(source[0]) == "comb":
            cell, pins = old.instances[source[0]]
            work.extend(n for p, n in pins.items() if old.direction(cell, p) == "input"
                        and not n.startswith("1'b"))
    gated = []
    for net in fanin:
        source = old.driver.get(net)
        if source and old.kind(source[0]) == "comb" and net not in old.ports:
            reached = fanout_sinks(old, net, sink_of)
            if reached & pending:
                gated.append((-len(reached & pending), net, reached))
    gated.sort()
    for register in new_registers:
        state = leaves["reg:%s" % register]
        for count, net, reached in gated:
            if not reached & pending or net in overrides:
                continue
            base = old_sim.net(net)
            for form, value in (("and_not", base & ~state & mask), ("or", base | state),
                                ("and", base & state), ("or_not", base | (~state & mask))):
                trial = dict(overrides)
                trial[net] = value
                simulator = Simulator(old, leaves, patterns)
                simulator.value.update(trial)
                if all(simulator.net(old_sinks[key]) == new_sim.net(new_sinks[key])
                       for key in reached if key in new_sinks):
                    overrides = trial
                    cuts.append((net, (form, register), sorted(reached & pending)))
                    pending -= reached
                    break

    # REFERENCE CUTS
    level = levels(new)
    added_leaves = frozenset("reg:%s" % register for register in new_registers)
    candidates = []
    for net, source in new.driver.items():
        if new.kind(source[0]) != "comb":
            continue
        value = new_sim.net(net)
        if value in full or not usable(value):
            continue
        matches = restricted.get(value & quiet)
        if matches:
            candidates.append((level(net), net, matches))
    candidates.sort(key=lambda item: (item[0], item[1]))

    for depth, net, matches in candidates:
        if not pending:
            break
        support = new.support(net) - added_leaves
        for old_net in sorted(matches):
            if old_net in overrides or old_net in old.ports or not support <= old.support(old_net):
                continue
            reached = fanout_sinks(old, old_net, sink_of)
            if not reached & pending:
                continue
            trial = dict(overrides)
            trial[old_net] = new_sim.net(net)
            simulator = Simulator(old, leaves, patterns)
            simulator.value.update(trial)
            good = all(simulator.net(old_sinks[key]) == new_sim.net(new_sinks[key])
                       for key in reached if key in new_sinks)
            if not good:
                continue
            overrides = trial
            cuts.append((old_net, net, sorted(reached & pending)))
            pending -= reached
            break
    return cuts, overrides


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bias", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--balanced", type=float, nargs=2, default=[0.02, 0.98])
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="sinks left out of the comparison, as shell patterns")
    parser.add_argument("--rewire", action="store_true",
                        help="move the loads of cut points before copying cones")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl")
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.lib)
    cells["=assign"] = None
    old = Netlist(args.old, args.top, cells)
    new = Netlist(args.new, args.top, cells)

    leaves = {}
    for netlist in (old, new):
        for name in netlist.instances:
            if netlist.kind(name) == "seq":
                leaves.setdefault("reg:%s" % name, random.getrandbits(args.patterns))
    apply_bias(leaves, args.patterns, bias_words(new, args.bias))
    old_sim = Simulator(old, leaves, args.patterns)
    new_sim = Simulator(new, leaves, args.patterns)

    def compared(table):
        return {key: net for key, net in table.items()
                if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore)}

    old_sinks = compared(sinks(old))
    new_sinks = compared(sinks(new))
    changed = []
    added_sinks = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            added_sinks.append(key)
        elif old_sim.net(old_sinks[key]) != new_sim.net(net) \
                or not new.support(net) <= old.support(old_sinks[key]):
            # A sink that misses leaves of the reference has changed, even where the
            # patterns never reach them. Extra leaves are left to the proof.
            changed.append(key)
    dropped = sorted(key for key in old_sinks if key not in new_sinks)
    new_registers = sorted(name for name in new.instances
                           if new.kind(name) == "seq" and name not in old.instances)

    cuts, overrides = [], {}
    if args.rewire:
        cuts, overrides = find_cuts(old, new, leaves, args.patterns, old_sinks, new_sinks,
                                    changed, old_sim, new_sim, args.balanced, new_registers)
    patched_sim = Simulator(old, leaves, args.patterns)
    patched_sim.value.update(overrides)
    mended = set(key for cut in cuts for key in cut[2])
    remaining = [key for key in changed if key not in mended]

    patch = Patch(old, new, patched_sim, new_sim, args.prefix, *args.balanced, skip=set(overrides))
    for register in new_registers:
        cell, pins = new.instances[register]
        for pin, net in pins.items():
            if new.direction(cell, pin) == "output":
                patch.memo[net] = "new:%s_%s_%s" % (args.prefix, re.sub(r"\W+", "_", register).strip("_"), pin.lower())
    rewires = []
    for old_net, net, reached in cuts:
        if isinstance(net, tuple):
            rewires.append((old_net, patch.gate(old_net, *net)))
        else:
            rewires.append((old_net, patch.build(net)))
    connections = []
    for key in remaining + added_sinks:
        if key.startswith("port:"):
            continue
        name, pin = key.rsplit("/", 1)
        connections.append((name, pin, patch.build(new_sinks[key])))
    for name, pin, net in connections:
        if net.startswith("old:"):
            patch.added.append(("sink:%s" % name, "=sink", {pin: net}))
    disconnected = [(old_sinks[key], tuple(key.rsplit("/", 1))) for key in remaining]
    for old_net, target in rewires:
        disconnected.extend((old_net, load) for load in old.loads.get(old_net, []))
    removed = sweep(old, disconnected, patch)
    patch.added = [item for item in patch.added if item[1] != "=sink"]

    with open(args.report, "w") as report:
        def line(text):
            report.write(text + "\n")
        line("old netlist        %s" % args.old)
        line("reference netlist  %s" % args.new)
        line("patterns           %d (seed %d)" % (args.patterns, args.seed))
        line("sinks compared     %d" % len(old_sinks))
        line("sinks changed      %d" % len(changed))
        line("sinks added        %d" % len(added_sinks))
        line("sinks dropped      %d" % len(dropped))
        line("registers added    %d" % len(new_registers))
        line("cells added        %d" % (len(patch.added) + len(new_registers)))
        line("cells removed      %d" % len(removed))
        line("undriven nets      %d old, %d new" % (len(set(old_sim.missing)), len(set(new_sim.missing))))
        line("cut points         %d, mending %d sinks" % (len(cuts), len(mended)))
        for old_net, net, reached in cuts:
            if isinstance(net, tuple):
                net = "%s of %s" % net
            line("cut       %s <- %s (%d sinks)" % (old_net, net, len(reached)))
        for key in changed:
            line("changed   %s" % key)
        for key in added_sinks:
            line("added     %s" % key)
        for key in dropped:
            line("dropped   %s" % key)
        for register in new_registers:
            line("register  %s %s" % (register, new.instances[register][0]))
        for name, cell, pins in patch.added:
            line("cell      %s %s" % (name, cell))
        for name in removed:
            line("removed   %s %s" % (name, old.instances[name][0]))

    print("sinks changed %d, added %d, dropped %d; cells added %d, removed %d" % (
        len(changed), len(added_sinks), len(dropped), len(patch.added) + len(new_registers), len(removed)))
    if dropped:
        raise SystemExit("the reference lacks sinks of the old netlist")
    ports = [key for key in changed + added_sinks if key.startswith("port:")]
    if ports:
        raise SystemExit("output ports changed, which the patch does not handle: %s" % " ".join(ports))

    def tcl_net(net):
        kind, name = net.split(":", 1)
        return "%s {%s}" % (kind, odb_net(name, old) if kind == "old" else name)

    if args.tcl:
        with open(args.tcl, "w") as tcl:
            tcl.write("# Generated by scripts/eco/netlist_patch.py from %s and %s\n" % (args.old, args.new))
            tcl.write("set eco_registers {\n")
            for register in new_registers:
                cell, pins = new.instances[register]
                outputs = " ".join("%s {%s}" % (pin, tcl_net(patch.memo[net])) for pin, net in pins.items()
                                   if new.direction(cell, pin) == "output")
                tcl.write("  {{%s} %s {%s}}\n" % (odb_name(register), cell, outputs))
            tcl.write("}\nset eco_cells {\n")
            for name, cell, pins in patch.added:
                text = " ".join("%s {%s}" % (pin, tcl_net(net)) for pin, net in sorted(pins.items()))
                tcl.write("  {{%s} %s {%s}}\n" % (name, cell, text))
            tcl.write("}\nset eco_sinks {\n")
            for name, pin, net in connections:
                tcl.write("  {{%s} %s {%s}}\n" % (odb_name(name), pin, tcl_net(net)))
            tcl.write("}\nset eco_rewires {\n")
            for old_net, target in rewires:
                tcl.write("  {{%s} {%s}}\n" % (odb_net(old_net, old), tcl_net(target)))
            tcl.write("}\nset eco_removed {\n")
            for name in removed:
                tcl.write("  {%s}\n" % odb_name(name))
            tcl.write("}\n")


if __name__ == "__main__":
    main()
