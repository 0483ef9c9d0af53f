#!/usr/bin/env python3
# Writes a copy of a Liberty file whose cell_rise and cell_fall tables are
# scaled by a factor, the aging derate on cell delay. write_timing_model
# ignores set_timing_derate, so the hand-off models are written from these
# copies instead. Transitions and constraint tables are left as they are.
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")


def scale_quoted(line, factor):
    def scale_string(match):
        return '"' + NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', scale_string, line)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: age_liberty.py FACTOR INPUT OUTPUT")
    factor = float(sys.argv[1])
    groups = 0
    scaled_lines = 0
    in_group = False
    in_values = False
    output = []
    with open(sys.argv[2], errors="replace") as source:
        for line in source:
            if DELAY_GROUP.match(line):
                in_group = True
                groups += 1
            elif in_group and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                line = scale_quoted(line, factor)
                scaled_lines += 1
                if ")" in line.split('"')[-1]:
                    in_values = False
                    in_group = False
            output.append(line)
    if groups == 0 or scaled_lines < groups or in_values:
        sys.exit(f"age_liberty: {sys.argv[2]}: {groups} delay tables, {scaled_lines} value lines, table open at end: {in_values}")
    with open(sys.argv[3], "w") as target:
        target.writelines(output)
    print(f"age_liberty: {groups} delay tables scaled by {factor} in {sys.argv[3]}")


if __name__ == "__main__":
    main()
