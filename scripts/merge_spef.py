#!/usr/bin/env python3

import argparse
import re
import sys

REFERENCE = re.compile(r"\*(\d+)")
OFFSET = 1000000


class Spef:
    def __init__(self, path):
        self.header, self.names, self.ports, self.nets = [], {}, [], []
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                    net = {"head": line.split(), "conn": [], "cap": [], "res": []}
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names" and line.startswith("*"):
                    index, name = line.split(None, 1)
                    self.names[index[1:]] = name
                elif section == "ports" and line.strip():
                    self.ports.append(line)
                elif section == "nets" and net is not None:
                    if line in ("*CONN", "*CAP", "*RES"):
                        part = line[1:].lower()
                    elif line.startswith("*END"):
                        self.nets.append(net)
                        net = None
                    elif line.strip() and part:
                        net[part].append(line.split())
        if net is not None:
            sys.exit(f"merge_spef: {path} ends inside a net")
        if not self.nets:
            sys.exit(f"merge_spef: no nets in {path}")

    def expand(self, token):
        return REFERENCE.sub(lambda match: self.names.get(match.group(1), match.group(0)), token)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the partition's SPEF")
    parser.add_argument("--cell", default="adccal_part")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    block = Spef(arguments.block)

    # BOUNDARY
    # Each top net that reaches a partition pin takes over the partition's net behind
    # that pin, joined at the pin, with the partition's nodes numbered apart.
    instances = []
    joins = {}
    for net in top.nets:
        name = top.expand(net["head"][1])
        for conn in net["conn"]:
            if conn[0] == "*I" and conn[-1] == arguments.cell:
                instance, pin = top.expand(conn[1]).rsplit(":", 1)
                if instance not in instances:
                    instances.append(instance)
                joins[(instance, pin)] = name
    if not instances:
        sys.exit(f"merge_spef: no {arguments.cell} pins in {arguments.top}")

    block_ports = {}
    for net in block.nets:
        for conn in net["conn"]:
            if conn[0] == "*P":
                block_ports[block.expand(net["head"][1])] = block.expand(conn[1])

    def block_node(token, prefix, number, port_net):
        token = block.expand(token)
        if ":" not in token:
            if token in block_ports.values():
                return f"{prefix}:{token}"
            return f"{prefix}/{token}"
        owner, suffix = token.rsplit(":", 1)
        if owner in block_ports and suffix.isdigit():
            target = joins.get((prefix, block_ports[owner]))
            if target is not None:
                return f"{target}:{OFFSET * (number + 1) + int(suffix)}"
        return f"{prefix}/{owner}:{suffix}"

    merged = {}
    extra = []
    for number, prefix in enumerate(instances):
        for net in block.nets:
            name = block.expand(net["head"][1])
            conn = [[line[0], block_node(line[1], prefix, number, name)] + line[2:]
                    for line in net["conn"] if line[0] != "*P"]
            cap = [[block_node(token, prefix, number, name) for token in line[1:-1]] + [line[-1]]
                   for line in net["cap"]]
            res = [[block_node(token, prefix, number, name) for token in line[1:-1]] + [line[-1]]
                   for line in net["res"]]
            target = joins.get((prefix, block_ports.get(name))) if name in block_ports else None
            if target is None:
                if name in block_ports:
                    conn.insert(0, ["*I", f"{prefix}:{block_ports[name]}", "I"])
                extra.append({"name": f"{prefix}/{name}", "cap_total": float(net["head"][2]),
                              "conn": conn, "cap": cap, "res": res})
            else:
                entry = merged.setdefault(target, {"cap_total": 0.0, "conn": [], "cap": [], "res": []})
                entry["cap_total"] += float(net["head"][2])
                entry["conn"] += conn
                entry["cap"] += cap
                entry["res"] += res

    # OUTPUT
    with open(arguments.out, "w") as out:
        out.writelines(line + "\n" for line in top.header)
        if top.ports:
            out.write("*PORTS\n")
            for line in top.ports:
                out.write(" ".join(top.expand(token) for token in line.split()) + "\n")
            out.write("\n")

        def write_net(name, total, conn, cap, res):
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            out.writelines(" ".join(line) + "\n" for line in conn)
            out.write("*CAP\n")
            out.writelines(f"{index} " + " ".join(line) + "\n" for index, line in enumerate(cap, 1))
            out.write("*RES\n")
            out.writelines(f"{index} " + " ".join(line) + "\n" for index, line in enumerate(res, 1))
            out.write("*END\n\n")

        for net in top.nets:
            name = top.expand(net["head"][1])
            conn = [[line[0], top.expand(line[1])] + line[2:] for line in net["conn"]]
            cap = [[top.expand(token) for token in line[1:-1]] + [line[-1]] for line in net["cap"]]
            res = [[top.expand(token) for token in line[1:-1]] + [line[-1]] for line in net["res"]]
            total = float(net["head"][2])
            if name in merged:
                total += merged[name]["cap_total"]
                conn += merged[name]["conn"]
                cap += merged[name]["cap"]
                res += merged[name]["res"]
            write_net(name, total, conn, cap, res)
        for net in extra:
            write_net(net["name"], net["cap_total"], net["conn"], net["cap"], net["res"])

    print(f"merge_spef: {len(top.nets)} top nets, {len(instances)} x {len(block.nets)} partition nets, "
          f"{len(joins)} partition pins joined, {len(merged)} top nets extended")


if __name__ == "__main__":
    main()
