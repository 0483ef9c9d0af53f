#!/usr/bin/env python3
"""List the nets of a SPEF file whose pins do not form one connected piece."""
import sys


def open_nets(path):
    names, opens = {}, []
    section, net = None, None

    def close(net):
        if net is None:
            return
        name, pins, edges = net
        parent = {}

        def root(node):
            while parent.get(node, node) != node:
                parent[node] = parent.get(parent[node], parent[node])
                node = parent[node]
            return node

        for first, second in edges:
            first, second = root(first), root(second)
            if first != second:
                parent[first] = second
        if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
            opens.append(names.get(name, name))

    nets = 0
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(fields) == 2 and keyword[1:].isdigit():
                names[keyword] = fields[1]
            elif keyword == "*D_NET":
                close(net)
                net = (fields[1], [], [])
                nets += 1
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                close(net)
                net, section = None, None
            elif net is None or keyword.startswith("*") and keyword not in ("*I", "*P"):
                continue
            elif section == "*CONN":
                net[1].append(fields[1])
            elif section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"spef_opens: unparsed resistor line in {path}: {line.strip()}")
                net[2].append((fields[1], fields[2]))
    if nets == 0:
        sys.exit(f"spef_opens: no nets in {path}")
    return nets, opens


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py SPEF")
    nets, opens = open_nets(sys.argv[1])
    print(f"spef_opens: {nets} nets, {len(opens)} open")
    for name in opens[:50]:
        print(f"open net {name}")
    sys.exit(1 if opens else 0)


if __name__ == "__main__":
    main()
