#!/usr/bin/env python3

import argparse
import re
import sys

NAME_SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")
UNITS = {"*C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
         "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}


class SpefError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = []
        self.names = {}
        self._read()

    def _expand(self, token):
        if not token.startswith("*") or not self.names:
            return token
        head, colon, tail = token.partition(":")
        if head in self.names:
            return self.names[head] + colon + tail
        return token

    def _read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                words = line.split()
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                    self.units[key] = " ".join(words[1:])
                if key == "*D_NET":
                    if len(words) < 3:
                        raise SpefError(f"{self.path}:{number}: unreadable *D_NET line")
                    net = {"name": self._expand(words[1]), "total": float(words[2]),
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if key == "*END":
                    net = None
                    section = "between"
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    if len(words) != 2:
                        raise SpefError(f"{self.path}:{number}: unreadable name map line")
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    if key.startswith("*") and not key[1:].isdigit():
                        raise SpefError(f"{self.path}:{number}: unexpected {key} among the ports")
                    self.ports.append([self._expand(words[0])] + words[1:])
                elif section == "net":
                    if key in NAME_SECTIONS:
                        part = key[1:].lower()
                        continue
                    if key in ("*P", "*I"):
                        net["conn"].append([key, self._expand(words[1])] + words[2:])
                    elif key == "*N":
                        continue
                    elif part == "cap" and len(words) in (3, 4):
                        net["cap"].append([self._expand(word) for word in words[1:-1]] + [words[-1]])
                    elif part == "res" and len(words) == 4:
                        net["res"].append([self._expand(words[1]), self._expand(words[2]), words[3]])
                    else:
                        raise SpefError(f"{self.path}:{number}: unreadable line in {net['name']}: {line}")
                else:
                    raise SpefError(f"{self.path}:{number}: unexpected line: {line}")


def escape_divider(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def internal_index(node):
    head, colon, tail = node.rpartition(":")
    if colon and tail.isdigit():
        return head, int(tail)
    return None, None


# Read with -path, the partition's SPEF left 403 drivers partially annotated
# in sta 3.1.0, and the wire inside the partition was missing from each net
# that crosses a partition pin. So each partition port net is joined here to
# the top net that reaches the pin, and every other partition net is renamed
# under its instance.
def unit_scale(top, part, key):
    """Factor that turns the partition's values of one unit into the top's."""
    values = []
    for spef in (top, part):
        words = spef.units.get(key, "").split()
        if len(words) != 2 or words[1].upper() not in UNITS[key]:
            raise SpefError(f"{spef.path}: unreadable {key} '{spef.units.get(key, '')}'")
        values.append(float(words[0]) * UNITS[key][words[1].upper()])
    return values[1] / values[0]


def merge(top, part, instances):
    c_scale = unit_scale(top, part, "*C_UNIT")
    r_scale = unit_scale(top, part, "*R_UNIT")
    part_ports = {port[0] for port in part.ports}
    part_nets = {net["name"]: net for net in part.nets}

    # Top nets that reach a partition pin take that port's net from inside.
    joined = {}
    top_max = {}
    for net in top.nets:
        top_max[net["name"]] = max([-1] + [internal_index(node)[1] or 0
                                           for row in net["cap"] + net["res"] for node in row[:-1]
                                           if internal_index(node)[0] is not None])
        for conn in net["conn"]:
            instance, colon, pin = conn[1].partition(":")
            if conn[0] == "*I" and instance in instances and pin in part_ports and pin in part_nets:
                joined.setdefault(net["name"], []).append((instance, pin))

    # Name and first free index of every partition net in each instance
    rename = {}
    for net_name, pairs in joined.items():
        offset = top_max[net_name] + 1
        for instance, pin in pairs:
            inner = part_nets[pin]
            rename[(instance, pin)] = (escape_divider(net_name), offset)
            highest = max([-1] + [internal_index(node)[1] for row in inner["cap"] + inner["res"]
                                  for node in row[:-1] if internal_index(node)[0] == pin])
            offset += highest + 1
    for instance in instances:
        for name in part_nets:
            rename.setdefault((instance, name), (f"{instance}/{escape_divider(name)}", 0))

    def node_name(instance, node):
        net_name, index = internal_index(node)
        if net_name is not None and net_name in part_nets:
            new_name, offset = rename[(instance, net_name)]
            return f"{new_name}:{index + offset}"
        if node in part_ports:
            return f"{instance}:{node}"
        cell, colon, pin = node.rpartition(":")
        if not colon:
            raise SpefError(f"partition node {node} is neither a port, a pin nor an internal node")
        return f"{instance}/{escape_divider(cell)}:{pin}"

    def top_node(node):
        cell, colon, pin = node.rpartition(":")
        if colon and cell in instances and not pin.isdigit():
            return node
        return escape_divider(node)

    def inner_rows(instance, inner):
        conn = [[row[0], node_name(instance, row[1])] + row[2:] for row in inner["conn"] if row[0] == "*I"]
        cap = [[node_name(instance, node) for node in row[:-1]] + [f"{float(row[-1]) * c_scale:.6g}"]
               for row in inner["cap"]]
        res = [[node_name(instance, row[0]), node_name(instance, row[1]), f"{float(row[2]) * r_scale:.6g}"]
               for row in inner["res"]]
        return conn, cap, res

    # Sign-off's extraction writes '|' as its divider, so a flat netlist's '/'
    # is a plain character there. The merge joins instances with '/' and
    # escapes every other '/', so the header must name '/'.
    out = []
    out.extend("*DIVIDER /" if line.split()[0] == "*DIVIDER" else line for line in top.header)
    for key, value in top.units.items():
        if not any(line.startswith(key) for line in top.header):
            out.append(f"{key} {value}")
    out.append("")
    out.append("*PORTS")
    out.extend(" ".join(port) for port in top.ports)
    out.append("")

    def write_net(name, total, conn, cap, res):
        out.append(f"*D_NET {name} {total:.6g}")
        out.append("*CONN")
        out.extend(" ".join(row) for row in conn)
        out.append("*CAP")
        out.extend(f"{index} " + " ".join(row) for index, row in enumerate(cap, 1))
        out.append("*RES")
        out.extend(f"{index} " + " ".join(row) for index, row in enumerate(res, 1))
        out.append("*END")
        out.append("")

    counts = {"top": 0, "joined": 0, "inner": 0}
    for net in top.nets:
        conn = [[row[0], top_node(row[1])] + row[2:] for row in net["conn"]]
        cap = [[top_node(node) for node in row[:-1]] + [row[-1]] for row in net["cap"]]
        res = [[top_node(row[0]), top_node(row[1]), row[2]] for row in net["res"]]
        total = net["total"]
        for instance, pin in joined.get(net["name"], []):
            more_conn, more_cap, more_res = inner_rows(instance, part_nets[pin])
            conn += more_conn
            cap += more_cap
            res += more_res
            total += part_nets[pin]["total"] * c_scale
            counts["joined"] += 1
        write_net(escape_divider(net["name"]), total, conn, cap, res)
        counts["top"] += 1

    taken = {pair for pairs in joined.values() for pair in pairs}
    for instance in instances:
        for name, inner in part_nets.items():
            if (instance, name) in taken:
                continue
            conn, cap, res = inner_rows(instance, inner)
            write_net(rename[(instance, name)][0], inner["total"] * c_scale, conn, cap, res)
            counts["inner"] += 1
    return out, counts


def main():
    parser = argparse.ArgumentParser(description="Join the top's SPEF and the partition's into one SPEF of the flat design.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        top = Spef(args.top)
        part = Spef(args.part)
        lines, counts = merge(top, part, args.instances)
    except (OSError, ValueError, SpefError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"merge_spef: {counts['top']} top nets, {counts['joined']} partition port nets joined to them, "
          f"{counts['inner']} partition nets under {len(args.instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
