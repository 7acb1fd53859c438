"""Wiring of a metal-only change on a routed DEF.

The connections are changed on the database first. Here every pin that left a net
takes with it only the wire that served it, the changed nets are routed in scratch
sessions where every other net is held as special wiring, and the new wires are
spliced into the patched DEF.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402

ROUTED_LAYERS = ("M1", "M2", "M3", "M4", "V1", "V2", "V3")
ANCHOR_LAYERS = ("M2", "M3", "M4")


def read_changes(path):
    changes = []
    with open(path) as source:
        for line in source:
            inst, pin, old, new = line.rstrip("\n").split("\t")
            changes.append((inst, pin, None if old == "-" else old, new))
    return changes


def pin_shapes(design, cells, pins):
    return [def_wiring.pin_rects(design, cells, inst, pin) for inst, pin in pins if inst != "PIN"]


def flat(rect_sets):
    return [rect for rects in rect_sets for rect in rects]


def held(element):
    return any(layer not in ROUTED_LAYERS for layer in element.layers())


def cut_branch(branch, remaining):
    """Split a dropped branch where it leaves the net, on M1 to M4.

    Returns the elements to drop and the node where the rest starts, or None when the
    first element off the junction is not on M1 to M4.
    """
    remaining_nodes = {node for element in remaining if element.kind != "patch" for node in element.nodes()}
    incidence = def_wiring.graph(branch)
    for node, indices in incidence.items():
        if node not in remaining_nodes and not any(
                node[0] == element.layer and element.kind == "segment" and on_segment(node, element)
                for element in remaining):
            continue
        for index in indices:
            element = branch[index]
            if held(element):
                return None
            far = [other for other in element.nodes() if other != node]
            return [element], (far[0] if far else node)
    return None


def on_segment(node, element):
    _, x, y = node
    (x1, y1), (x2, y2) = (element.x, element.y), element.end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


# Default via shapes of the technology, for blockages over a held via
VIA_SHAPES = {
    "VIA12": [("M1", -9, -11, 9, 11), ("V1", -9, -9, 9, 9), ("M2", -14, -9, 14, 9)],
    "VIA23": [("M2", -14, -9, 14, 9), ("V2", -9, -9, 9, 9), ("M3", -9, -14, 9, 14)],
    "VIA34": [("M3", -9, -17, 9, 17), ("V3", -9, -12, 9, 12), ("M4", -20, -12, 20, 12)],
    "VIA45": [("M4", -23, -12, 23, 12), ("V4", -12, -12, 12, 12), ("M5", -12, -23, 12, 23)],
    "VIA56": [("M5", -12, -27, 12, 27), ("V5", -12, -16, 12, 16), ("M6", -23, -16, 23, 16)],
    "VIA67": [("M6", -27, -16, 27, 16), ("V6", -16, -16, 16, 16), ("M7", -16, -27, 16, 27)],
}


def element_rects(element):
    """Layer rectangles that an element draws, for a blockage."""
    if element.kind == "segment":
        half = def_wiring.WIDTHS[element.layer] // 2
        (x1, y1), (x2, y2) = sorted([(element.x, element.y), element.end])
        return [(element.layer, x1 - half, y1 - half, x2 + half, y2 + half)]
    if element.kind == "via":
        return [(layer, element.x + a, element.y + b, element.x + c, element.y + d)
                for layer, a, b, c, d in VIA_SHAPES[element.via]]
    a, b, c, d = element.rect
    return [(element.layer, element.x + a, element.y + b, element.x + c, element.y + d)]


def nearest_node(net, points):
    best = None
    for element in net.elements:
        if element.kind == "patch":
            continue
        for node in element.nodes():
            if node[0] not in ANCHOR_LAYERS:
                continue
            distance = sum(abs(node[1] - x) + abs(node[2] - y) for x, y in points)
            if best is None or distance < best[0]:
                best = (distance, node)
    if best is None:
        raise ValueError(f"{net.name}: no wire on M2 to M4 to branch from")
    return best[1]


def rect_center(rects):
    _, x1, y1, x2, y2 = rects[0]
    return ((x1 + x2) // 2, (y1 + y2) // 2)


# SPECIAL WIRING
# A held net's segments become special paths with their ends extended by hand and
# an extension of 0, its vias special vias, and its patches short paths.
def special_text(net):
    lines = [f"    - {net.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in net.pins)
             + f" + USE {net.use or 'SIGNAL'}"]
    paths = []
    for element in net.elements:
        if element.kind == "segment":
            width = def_wiring.WIDTHS[element.layer]
            half = width // 2
            (x1, y1), (x2, y2) = sorted([(element.x, element.y), element.end])
            if y1 == y2:
                paths.append(f"{element.layer} {width} ( {x1 - half} {y1} 0 ) ( {x2 + half} {y2} 0 )")
            else:
                paths.append(f"{element.layer} {width} ( {x1} {y1 - half} 0 ) ( {x2} {y2 + half} 0 )")
        elif element.kind == "via":
            paths.append(f"{element.layer} 0 ( {element.x} {element.y} ) {element.via}")
        else:
            a, b, c, d = element.rect
            x1, y1, x2, y2 = element.x + a, element.y + b, element.x + c, element.y + d
            if (y2 - y1) % 2 == 0 and (x2 - x1 >= y2 - y1 or (x2 - x1) % 2):
                paths.append(f"{element.layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} {(y1 + y2) // 2} 0 )")
            elif (x2 - x1) % 2 == 0:
                paths.append(f"{element.layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( {(x1 + x2) // 2} {y2} 0 )")
            else:
                paths.append(f"{element.layer} {y2 - y1 + 1} ( {x1} {(y1 + y2 + 1) // 2} 0 ) "
                             f"( {x2} {(y1 + y2 + 1) // 2} 0 )")
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def scratch_def(design, regular, path, blocked=()):
    """The design with only the given nets regular and every other net special.

    regular maps a net's name to its pins in the session, what becomes of its
    present wiring ("keep" as routed wiring, "drop", or a list of its shapes to
    hold as special wiring of a copy with its other pins), and the node of an anchor
    pin.
    """
    anchors = [(name, node) for name, (_, _, node) in regular.items() if node]
    head = list(design.head)
    pins_at = next(index for index, line in enumerate(head) if line.startswith("PINS "))
    pins_end = next(index for index, line in enumerate(head) if line.startswith("END PINS"))
    head[pins_at] = f"PINS {int(head[pins_at].split()[1]) + len(anchors)} ;\n"
    anchor_lines = []
    for name, (layer, x, y) in anchors:
        half = def_wiring.WIDTHS[layer] // 2
        anchor_lines.append(f"    - eco_anchor_{name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                            f"      + PORT\n        + LAYER {layer} ( -{half} -{half} ) ( {half} {half} )\n"
                            f"        + FIXED ( {x} {y} ) N ;\n")
    head[pins_end:pins_end] = anchor_lines
    if blocked:
        special_at = next(index for index, line in enumerate(head) if line.startswith("SPECIALNETS "))
        rects = [rect for element in blocked for rect in element_rects(element)]
        head[special_at:special_at] = [f"BLOCKAGES {len(rects)} ;\n"] + [
            f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for layer, x1, y1, x2, y2 in rects] + [
            "END BLOCKAGES\n"]
    special_at = next(index for index, line in enumerate(head) if line.startswith("SPECIALNETS "))
    special_end = next(index for index, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    held_nets = [net for name, net in design.nets.items() if name not in regular and (net.pins or net.elements)]
    for name, (pins, wiring, _) in regular.items():
        if isinstance(wiring, list):
            others = [pin for pin in design.nets[name].pins if pin not in pins]
            copy = def_wiring.Net(f"{name}__held", others, design.nets[name].use)
            copy.elements = wiring
            held_nets.append(copy)
    head[special_at] = f"SPECIALNETS {int(head[special_at].split()[1]) + len(held_nets)} ;\n"
    head[special_end:special_end] = [special_text(net) for net in held_nets]
    with open(path, "w") as sink:
        sink.writelines(head)
        sink.write(f"NETS {len(regular)} ;\n")
        for name, (pins, wiring, node) in regular.items():
            net = design.nets[name]
            copy = def_wiring.Net(name, list(pins) + ([("PIN", f"eco_anchor_{name}")] if node else []), net.use)
            copy.elements = list(net.elements) if wiring == "keep" else []
            sink.write(copy.text())
        sink.writelines(design.tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF of the release the change starts from")
    parser.add_argument("--connected", required=True, help="the same layout with the connections changed")
    parser.add_argument("--changes", required=True, help="changed pins: instance, pin, old net, new net")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--work", required=True, help="folder for the scratch sessions")
    parser.add_argument("--route-command", required=True,
                        help="command that routes {scratch} into {routed}, logging to {log}")
    parser.add_argument("--out", required=True, help="patched DEF")
    parser.add_argument("--report", required=True, help="changed nets and shapes by layer")
    arguments = parser.parse_args()

    cells = def_wiring.read_pin_boxes(arguments.lef)
    start = def_wiring.Def(arguments.start)
    design = def_wiring.Def(arguments.connected)
    changes = read_changes(arguments.changes)
    report = []

    # 2.0 SHAPES OF THE NETS THAT THE CHANGE TOUCHES
    listed = []
    for _, _, old, new in changes:
        for name in (old, new):
            if name and name in start.nets and name not in listed:
                listed.append(name)
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    shapes = []
    for name in listed:
        counts = start.nets[name].layer_counts()
        text = " ".join(f"{layer} {counts[layer]}" for layer in order if counts[layer]) or "no wires"
        upper = "from V4 up" if any(counts[layer] for layer in order[order.index("V4"):]) else "M1 to M4 only"
        shapes.append(f"start {name}: {text} ({upper})")

    # PINS THAT LEAVE A NET
    anchors = {}
    for inst, pin, old, new in changes:
        if old is None:
            continue
        net = design.nets[old]
        pin_rects = def_wiring.pin_rects(design, cells, inst, pin)
        dropped = def_wiring.remove_branch(net, pin_rects, flat(pin_shapes(design, cells, net.pins)))
        if any(held(element) for element in dropped):
            cut = cut_branch(dropped, net.elements)
            if cut is None:
                raise SystemExit(f"{old}: the wire to {inst}/{pin} leaves M1 to M4 at the junction")
            cut_elements, start_node = cut
            kept = [element for element in dropped if element not in cut_elements]
            design.nets[new].elements.extend(kept)
            anchors[new] = start_node
            report.append(f"branch {old} -> {inst}/{pin}: {len(kept)} shapes kept for {new}, "
                          f"{len(cut_elements)} dropped on M1 to M4, joined at {start_node}")
        else:
            report.append(f"branch {old} -> {inst}/{pin}: {len(dropped)} shapes dropped")
    for inst, pin, old, new in changes:
        if old and any(def_wiring.inside(node, def_wiring.pin_rects(design, cells, inst, pin))
                       for node in def_wiring.graph(design.nets[old].elements)):
            raise SystemExit(f"{old} still reaches {inst}/{pin}")

    # ROUTING SESSIONS
    # The changed nets go together. A net that only gains pins keeps its wiring as
    # special wiring of a copy, and its branch runs from the nearest of its pins. A
    # net that loses pins keeps its remaining wires as routed wiring, which the
    # router may redraw where they pass over the pins that it freed. A net with wires from V4 up can't be
    # drawn on M2 to M4 whole: it stays special, and if it gains a pin it gets a
    # session of its own, with its wiring left out and an anchor pin on it, so that
    # only the branch is drawn.
    gained = collections.defaultdict(list)
    changed = []
    for inst, pin, old, new in changes:
        gained[new].append((inst, pin))
        for name in (old, new):
            if name and name not in changed:
                changed.append(name)
    lost = {old for _, _, old, _ in changes if old}
    def plan(refused):
        together = {}
        branches = []
        tapped = []
        windows = []
        branch_cells = set()
        for name in changed:
            net = design.nets[name]
            if any(held(element) for element in net.elements):
                if name not in gained:
                    continue
                if name in anchors:
                    node = anchors[name]
                else:
                    centers = [rect_center(def_wiring.pin_rects(design, cells, inst, pin)) for inst, pin in gained[name]]
                    node = nearest_node(net, centers)
                pins = [pin for pin in gained[name] if not touches(design, cells, net, pin)]
                branches.append({name: (pins, "drop", node)})
            elif name in gained and name not in lost and name not in loose and net.elements:
                # Two branches never start on the same cell, whose pins lie close together.
                old_pins = [pin for pin in net.pins if pin not in gained[name] and pin[0] != "PIN"
                            and pin[0] not in branch_cells and pin not in refused]
                centers = [rect_center(def_wiring.pin_rects(design, cells, inst, pin)) for inst, pin in gained[name]]
                nearest = min(old_pins, key=lambda pin: sum(
                    abs(rect_center(def_wiring.pin_rects(design, cells, *pin))[0] - x)
                    + abs(rect_center(def_wiring.pin_rects(design, cells, *pin))[1] - y) for x, y in centers))
                branch_cells.add(nearest[0])
                # The stack onto that pin, with the wires that end on it, is left out of
                # the held copy, or the pin has no access for the router. It is a
                # blockage instead, so that the branch reaches the pin beside it and no
                # other wire crosses it.
                rects = def_wiring.pin_rects(design, cells, *nearest)
                spots = {(element.x, element.y) for element in net.elements
                         if element.kind == "via" and def_wiring.inside(element.nodes()[0], rects)}
                hold = [element for element in net.elements
                        if not any(node[1:] in spots for node in element.nodes())]
                windows.extend(element for element in net.elements if element not in hold)
                together[name] = ([nearest] + gained[name], hold, None)
                tapped.append(name)
            else:
                together[name] = (net.pins, "keep", None)
        return together, branches, tapped, windows

    refused = set()
    loose = set()
    tries = {}
    together, branches, tapped, windows = plan(refused)
    sessions = [together] + branches

    os.makedirs(arguments.work, exist_ok=True)
    number = 0
    while number < len(sessions):
        session = sessions[number]
        scratch = os.path.join(arguments.work, f"session{number}.def")
        routed = os.path.join(arguments.work, f"session{number}_routed.def")
        log = os.path.join(arguments.work, f"session{number}.log")
        scratch_def(design, session, scratch, windows if session is together else ())
        command = arguments.route_command.format(scratch=scratch, routed=routed, log=log)
        print(f"eco: session {number}, nets {' '.join(session)}", flush=True)
        if os.path.exists(routed):
            os.remove(routed)
        if subprocess.call(command, shell=True) != 0 or not os.path.exists(routed):
            # A branch's start pin that the held wiring shuts in gives way to the next.
            shut = re.search(r"No access point for (\S+)/(\S+) ", open(log).read())
            starts = {together[name][0][0]: name for name in tapped}
            if number == 0 and shut and (shut.group(1), shut.group(2)) in starts:
                pin = (shut.group(1), shut.group(2))
                refused.add(pin)
                report.append(f"branch of {starts[pin]} not from {pin[0]}/{pin[1]}, which had no access")
                together, branches, tapped, windows = plan(refused)
                sessions[:] = [together] + branches
                continue
            raise SystemExit(f"routing session {number} failed, see {log}")
        if number == 0:
            # A branch that the router could not draw clean starts from another pin,
            # and after a few tries its net is drawn like a net that lost pins.
            report_text = open(scratch + ".drc").read() if os.path.exists(scratch + ".drc") else ""
            faulty = [name for name in tapped
                      if re.search(rf"srcs:[^\n]*net:{re.escape(name)}(\s|$)", report_text)]
            if faulty:
                for name in faulty:
                    tries[name] = tries.get(name, 0) + 1
                    pin = together[name][0][0]
                    if tries[name] > 4:
                        loose.add(name)
                        report.append(f"branch of {name} drawn with its wiring free, after {tries[name] - 1} starts")
                    else:
                        refused.add(pin)
                        report.append(f"branch of {name} not from {pin[0]}/{pin[1]}, which left a violation")
                together, branches, tapped, windows = plan(refused)
                sessions[:] = [together] + branches
                continue
        result = def_wiring.Def(routed)
        for name, (_, wiring, _) in session.items():
            net = design.nets[name]
            drawn = result.nets[name].elements
            before = collections.Counter(element.key() for element in net.elements if wiring == "keep")
            after = collections.Counter(element.key() for element in drawn)
            wrong = [key for key in after - before if any(layer not in ROUTED_LAYERS for layer in element_layers(key))]
            if wrong:
                raise SystemExit(f"session {number}: {name} routed off M1 to M4: {wrong[:3]}")
            moved = before - after
            if moved:
                report.append(f"moved {name}: {sum(moved.values())} shapes of its remaining 2.0 wiring redrawn")
            if wiring == "keep":
                net.elements = drawn
            else:
                present = {element.key() for element in net.elements}
                net.elements.extend(element for element in drawn if element.key() not in present)
        number += 1
    for name in tapped:
        report.append(f"tapped {name}: 2.0 wiring kept, branch from {together[name][0][0][0]}/{together[name][0][0][1]}")

    # CHECKS
    for name in gained:
        net = design.nets[name]
        if not def_wiring.connected(net, pin_shapes(design, cells, net.pins)):
            raise SystemExit(f"{name} is not connected after routing")
    for inst, pin, old, new in changes:
        if old and design.nets[old].pins and not def_wiring.connected(
                design.nets[old], pin_shapes(design, cells, design.nets[old].pins)):
            raise SystemExit(f"{old} is not connected after losing {inst}/{pin}")

    # CHANGED SHAPES
    changed_nets = []
    for name, net in design.nets.items():
        old = collections.Counter(element.key() for element in start.nets[name].elements) if name in start.nets \
            else collections.Counter()
        if old != collections.Counter(element.key() for element in net.elements):
            changed_nets.append(name)
    layer_added = collections.Counter()
    layer_removed = collections.Counter()
    for name in changed_nets:
        net = design.nets[name]
        old_keys = collections.Counter(element.key() for element in start.nets[name].elements) \
            if name in start.nets else collections.Counter()
        new_keys = collections.Counter(element.key() for element in net.elements)
        by_key = {element.key(): element for element in net.elements}
        if name in start.nets:
            by_key.update({element.key(): element for element in start.nets[name].elements})
        for key, count in (new_keys - old_keys).items():
            for layer in by_key[key].layers():
                layer_added[layer] += count
        for key, count in (old_keys - new_keys).items():
            for layer in by_key[key].layers():
                layer_removed[layer] += count
    all_old = collections.Counter(element.key() for net in start.nets.values() for element in net.elements)
    all_new = collections.Counter(element.key() for net in design.nets.values() for element in net.elements)
    moved_held = [key for key in (all_old - all_new) + (all_new - all_old)
                  if any(layer not in ROUTED_LAYERS for layer in element_layers(key))]
    design.write(arguments.out)
    with open(arguments.report, "w") as sink:
        sink.write(f"nets changed {len(changed_nets)}\n")
        layers = sorted(set(layer_added) | set(layer_removed), key=lambda name: (name[0] != "M", int(name[1:])))
        for layer in layers:
            sink.write(f"shapes {layer} added {layer_added[layer]} removed {layer_removed[layer]}\n")
        sink.write(f"held shapes changed {len(moved_held)}\n")
        for line in shapes + report:
            sink.write(line + "\n")
        for name in changed_nets:
            sink.write(f"net {name}\n")
    print(open(arguments.report).read(), end="")
    if moved_held:
        raise SystemExit(f"shapes on V4 and above changed: {moved_held[:5]}")


def element_layers(key):
    words = key.split()
    layer = words[1]
    if words[-1].startswith("VIA"):
        return [layer, "V" + layer[1:], "M" + words[-1][4]]
    return [layer]


def touches(design, cells, net, pin):
    rects = def_wiring.pin_rects(design, cells, *pin)
    return any(def_wiring.inside(node, rects) for node in def_wiring.graph(net.elements))


if __name__ == "__main__":
    main()
