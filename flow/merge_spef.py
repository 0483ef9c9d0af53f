#!/usr/bin/env python3
"""Write a copy of a SPEF file in which the nets of a second SPEF replace their own."""
import re
import sys

REFERENCE = re.compile(r"\*(\d+)((?::\S+)?)$")


def units(header):
    found = {}
    for line in header:
        fields = line.split()
        if fields and fields[0] in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
            scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}.get(fields[2])
            if scale is None:
                sys.exit(f"merge_spef: unknown unit in '{line.strip()}'")
            found[fields[0]] = float(fields[1]) * scale
    if len(found) != 2:
        sys.exit("merge_spef: no capacitance or resistance unit in a header")
    return found


def read(path):
    header, nets, order, names = [], {}, [], {}
    section, current = "header", None
    with open(path) as infile:
        for line in infile:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                section = "map"
                continue
            if fields and fields[0] == "*PORTS":
                section = "ports"
            if fields and fields[0] == "*D_NET":
                section = "net"
                current = [line]
                nets[fields[1]] = current
                order.append(fields[1])
                continue
            if section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0][1:]] = fields[1]
            elif section == "net":
                current.append(line)
                if fields and fields[0] == "*END":
                    section = "between"
            elif section in ("header", "ports", "map"):
                header.append(line)
    return header, nets, order, names


# The extractor escapes the hierarchy's dots and the estimator does not, so
# names are written the estimator's way.
def expand(token, names):
    match = REFERENCE.match(token)
    if match:
        if match.group(1) not in names:
            sys.exit(f"merge_spef: {token} is not in the name map")
        token = names[match.group(1)] + match.group(2)
    return token.replace("\\.", ".")


def main():
    arguments = sys.argv[1:]
    only = None
    if len(arguments) == 5 and arguments[0] == "--only":
        with open(arguments[1]) as infile:
            only = {name.replace("\\", "") for name in infile.read().split()}
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit("usage: merge_spef.py [--only NETS] BASE EXTRA OUT")
    sys.argv[1:] = arguments
    base_header, base_nets, base_order, base_names = read(sys.argv[1])
    extra_header, extra_nets, _, extra_names = read(sys.argv[2])
    if base_names:
        sys.exit("merge_spef: the base SPEF must have no name map")
    base_units, extra_units = units(base_header), units(extra_header)
    cap_scale = extra_units["*C_UNIT"] / base_units["*C_UNIT"]
    res_scale = extra_units["*R_UNIT"] / base_units["*R_UNIT"]
    replaced = {}
    for reference, lines in extra_nets.items():
        name = expand(reference, extra_names)
        if only is not None and name.replace("\\", "") not in only:
            continue
        if name not in base_nets:
            sys.exit(f"merge_spef: net {name} is not in {sys.argv[1]}")
        section, written = None, []
        for line in lines:
            fields = [expand(field, extra_names) for field in line.split()]
            keyword = fields[0] if fields else ""
            if keyword == "*D_NET":
                fields[2] = f"{float(fields[2]) * cap_scale:.6g}"
            elif keyword.startswith("*"):
                section = keyword if keyword in ("*CAP", "*RES") else section
                if keyword not in ("*CAP", "*RES", "*I", "*P", "*N", "*C", "*END", "*CONN"):
                    sys.exit(f"merge_spef: unexpected line in net {name}: {line.strip()}")
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
            elif section == "*RES" and len(fields) == 4:
                fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
            elif fields:
                sys.exit(f"merge_spef: unexpected line in net {name}: {line.strip()}")
            written.append(" ".join(fields) + "\n" if fields else "\n")
        replaced[name] = written
    with open(sys.argv[3], "w") as outfile:
        outfile.writelines(base_header)
        for name in base_order:
            outfile.writelines(replaced.get(name, base_nets[name]))
            outfile.write("\n")
    if not replaced:
        sys.exit(f"merge_spef: no nets in {sys.argv[2]}")
    print(f"merge_spef: {len(replaced)} of {len(base_order)} nets taken from {sys.argv[2]} -> {sys.argv[3]}")


if __name__ == "__main__":
    main()
