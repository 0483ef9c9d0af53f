#!/usr/bin/env python3
"""Copy a Liberty file with the cell_rise values of one pin's clock-to-output arc scaled."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: shift_liberty_arc.py IN OUT PIN FACTOR")
    source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(source).read().split("\n")
    in_pin = in_table = False
    shifted = 0
    for number, line in enumerate(lines):
        if re.match(r'\s*pin\s*\(\s*"?([^")]*)"?\s*\)', line):
            in_pin = re.search(r'\(\s*"?([^")]*)"?\s*\)', line).group(1) == pin
        elif in_pin and re.match(r"\s*cell_rise\s*\(", line):
            in_table = True
        elif in_table and re.match(r"\s*values\s*\(", line):
            values = re.search(r'"([^"]*)"', line).group(1)
            scaled = ",".join(f"{float(value) * factor:.5f}" for value in values.split(","))
            lines[number] = line.replace(values, scaled)
            shifted += 1
            in_pin = in_table = False
    if shifted != 1:
        sys.exit(f"shift_liberty_arc: {shifted} cell_rise tables of {pin} found, not one")
    open(target, "w").write("\n".join(lines))
    print(f"shift_liberty_arc: cell_rise of {pin} scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
