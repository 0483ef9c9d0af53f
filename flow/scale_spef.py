#!/usr/bin/env python3
"""Write a copy of a SPEF file with every resistance and capacitance scaled."""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scale_spef.py IN OUT RES_SCALE CAP_SCALE")
    source, target = sys.argv[1], sys.argv[2]
    res_scale, cap_scale = float(sys.argv[3]), float(sys.argv[4])
    section = None
    nets = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            fields = line.split()
            if not fields:
                outfile.write(line)
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                fields[2] = f"{float(fields[2]) * cap_scale:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword.startswith("*"):
                section = keyword if keyword in ("*CAP", "*RES") else None
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
                line = " ".join(fields) + "\n"
            elif section == "*RES" and len(fields) == 4:
                fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
                line = " ".join(fields) + "\n"
            elif section in ("*CAP", "*RES"):
                sys.exit(f"scale_spef: unexpected line in {section}: {line.strip()}")
            outfile.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no nets in {source}")
    print(f"scale_spef: {nets} nets, resistance x{res_scale}, capacitance x{cap_scale} -> {target}")


if __name__ == "__main__":
    main()
