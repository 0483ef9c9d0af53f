#!/usr/bin/env python3
"""Print the port-timing and clock figures that doc/integration.rst quotes.

Reads the block's own timing that ``make views-check`` wrote
(build/checks/views/block_slow.txt and block_fast.txt) and the check's
report (views_check.txt), and prints, for each interface of the
integration notes, the largest setup and hold, the latest clock-to-output
and the earliest of an unaged part at each corner, the spread between the
earliest and the latest clock-to-output, the clock tree path of the block
and of the models, and the largest difference between the models and the
block.
With a second argument, the views folder (build/iecc_checker/views), it
also prints the views' own figures that doc/release_notes.rst quotes: SPEF
net counts and total capacitance, the SDC's port delays, and the Liberty
models' arcs and area. Any line it cannot read, and any group without a
figure, is an error.
"""
import re
import statistics
import sys
from pathlib import Path

INPUT_GROUPS = [
    ("phy_*", lambda p: p.startswith("phy_")),
    ("chk_req_ready", lambda p: p == "chk_req_ready"),
    ("chk_inv_valid, chk_inv_addr", lambda p: p.startswith(("chk_inv_valid", "chk_inv_addr"))),
    ("req_valid, req_id, req_addr", lambda p: p.startswith(("req_valid", "req_id", "req_addr"))),
    ("axi_rready", lambda p: p == "axi_rready"),
    ("csr_* inputs", lambda p: p.startswith("csr_")),
    ("lite_clk_en", lambda p: p == "lite_clk_en"),
]
OUTPUT_GROUPS = [
    ("chk_req_* outputs", lambda p: p.startswith("chk_req_")),
    ("chk_inv_ready", lambda p: p == "chk_inv_ready"),
    ("req_ready, req_slot", lambda p: p.startswith(("req_ready", "req_slot"))),
    ("axi_r* outputs", lambda p: p.startswith("axi_r")),
    ("csr_* outputs", lambda p: p.startswith("csr_")),
]


def base(port):
    return port.split("[")[0]


def read_block(path):
    figures = {"setup": {}, "hold": {}, "output": {}, "early": {}, "tree": []}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("setup", "hold") and len(words) >= 7:
            port, value = words[1], float(words[3])
            figures[kind][port] = max(value, figures[kind].get(port, value))
        elif kind == "output" and len(words) == 6:
            port, late, early = words[1], float(words[3]), float(words[4])
            old = figures["output"].get(port, (late, early))
            figures["output"][port] = (max(late, old[0]), min(early, old[1]))
        elif kind == "early_output" and len(words) == 4:
            port, early = words[1], float(words[3])
            figures["early"][port] = min(early, figures["early"].get(port, early))
        elif kind == "clock_tree" and len(words) == 5:
            figures["tree"] += [float(words[3]), float(words[4])]
        elif kind == "end":
            ended = True
        elif kind in ("corner", "through", "untimed", "die", "pin", "unaged_hold"):
            continue
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        sys.exit(f"{path}: no closing line")
    return figures


def group_max(table, test, pick=lambda v: v):
    values = [pick(v) for p, v in table.items() if test(base(p))]
    if not values:
        return None
    return max(values)


def main():
    checks = Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks/views")
    blocks = {corner: read_block(checks / f"block_{corner}.txt") for corner in ("slow", "fast")}
    missing = False
    print("Port timing of the block's own timing (ns), slow / fast")
    for label, test in INPUT_GROUPS:
        row = []
        for check in ("setup", "hold"):
            values = [group_max(blocks[c][check], test) for c in ("slow", "fast")]
            if None in values:
                missing = True
            row.append(" / ".join("missing" if v is None else f"{v:.3f}" for v in values))
        print(f"  {label:32s} setup {row[0]:18s} hold {row[1]}")
    for label, test in OUTPUT_GROUPS:
        values = [group_max(blocks[c]["output"], test, lambda v: v[0]) for c in ("slow", "fast")]
        if None in values:
            missing = True
        print(f"  {label:32s} clock to output " + " / ".join("missing" if v is None else f"{v:.3f}" for v in values))
    for label, test in OUTPUT_GROUPS:
        values = [group_max(blocks[c]["early"], test, lambda v: -v) for c in ("slow", "fast")]
        if None in values:
            missing = True
        print(f"  {label:32s} earliest clock to output, unaged "
              + " / ".join("missing" if v is None else f"{-v:.3f}" for v in values))
    for corner in ("slow", "fast"):
        spread = {p: v[0] - v[1] for p, v in blocks[corner]["output"].items()}
        worst = max(spread, key=spread.get)
        print(f"{corner}: earliest clock-to-output up to {spread[worst]:.3f} ns before the latest ({worst}), "
              f"median over outputs {statistics.median(spread.values()):.3f} ns")
        unaged = {p: v[0] - blocks[corner]["early"][p] for p, v in blocks[corner]["output"].items() if p in blocks[corner]["early"]}
        if len(unaged) != len(spread):
            missing = True
            print(f"{corner}: {len(spread) - len(unaged)} outputs without an unaged earliest clock-to-output")
        if unaged:
            worst = max(unaged, key=unaged.get)
            print(f"{corner}: unaged earliest clock-to-output up to {unaged[worst]:.3f} ns before the latest ({worst}), "
                  f"median over outputs {statistics.median(unaged.values()):.3f} ns")
        tree = blocks[corner]["tree"]
        if not tree:
            missing = True
            print(f"{corner}: block clock tree path missing")
        else:
            print(f"{corner}: block clock tree path {min(tree):.3f} to {max(tree):.3f} ns")
    report = (checks / "views_check.txt").read_text().splitlines()
    worst = {"constraint": {}, "output": {}, "early": {}, "tree": {}}
    pattern = re.compile(r"^(pass|FAIL) (slow|fast) (.*?): view ([-0-9.]+), block ([-0-9.]+) \(([-+0-9.]+)%\)")
    for line in report:
        match = pattern.match(line)
        if not match:
            continue
        corner, label = match.group(2), match.group(3)
        view, block, share = float(match.group(4)), float(match.group(5)), float(match.group(6))
        if label.startswith(("setup ", "hold ")):
            key, value = "constraint", abs(view - block) * 1000
        elif label.startswith("clock to "):
            key, value = "output", abs(share)
        elif label.startswith("early clock to "):
            key, value = "early", abs(share)
        elif label.startswith("insertion delay"):
            key, value = "tree", abs(share)
            tree = worst.setdefault("model_tree", {}).setdefault(corner, [])
            tree.append(view)
        else:
            continue
        worst[key][corner] = max(value, worst[key].get(corner, 0.0))
    for corner in ("slow", "fast"):
        try:
            print(f"{corner}: models against the block: setup and hold up to {worst['constraint'][corner]:.1f} ps, "
                  f"clock to output up to {worst['output'][corner]:.2f}%, early clock to output up to "
                  f"{worst['early'][corner]:.2f}%, insertion delay up to {worst['tree'][corner]:.2f}%; "
                  f"model clock tree path {min(worst['model_tree'][corner]):.3f} to {max(worst['model_tree'][corner]):.3f} ns")
        except KeyError as error:
            missing = True
            print(f"{corner}: no {error} figure in views_check.txt")
    if len(sys.argv) > 2:
        missing |= views_figures(Path(sys.argv[2]))
    if missing:
        sys.exit("integration figures: a group has no figure")


def views_figures(views):
    missing = False
    design = "iecc_checker"
    for corner in ("slow", "fast"):
        nets, total, unit = 0, 0.0, None
        with open(views / f"{design}_{corner}.spef") as spef:
            for line in spef:
                if line.startswith("*C_UNIT"):
                    number, name = line.split()[1:3]
                    unit = float(number) * {"FF": 1e-3, "PF": 1.0, "NF": 1e3}[name.upper()]
                elif line.startswith("*D_NET"):
                    nets += 1
                    total += float(line.split()[2])
        if unit is None or nets == 0:
            missing = True
            print(f"{corner} SPEF: no *C_UNIT or no net")
        else:
            print(f"{corner} SPEF: {nets} nets, {total * unit:.1f} pF in all")
    sdc = (views / f"{design}_func.sdc").read_text()
    inputs = len(re.findall(r"^\s*set_input_delay", sdc, re.M))
    outputs = len(re.findall(r"^\s*set_output_delay", sdc, re.M))
    print(f"func SDC: {inputs} set_input_delay and {outputs} set_output_delay commands")
    for corner in ("slow", "fast", "slow_early", "fast_early"):
        lib = (views / f"{design}_{corner}.lib").read_text()
        arcs = {kind: len(re.findall(rf"timing_type\s*:\s*\"?{kind}\"?\s*;", lib))
                for kind in ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path")}
        area = re.search(rf"cell\s*\(\s*\"?{design}\"?\s*\)\s*{{[^}}]*?area\s*:\s*([0-9.]+)", lib, re.S)
        if not all(arcs.values()) or area is None:
            missing = True
        print(f"{corner} Liberty: " + ", ".join(f"{n} {k}" for k, n in arcs.items())
              + f"; cell area {area.group(1) if area else 'missing'} um2")
    return missing


if __name__ == "__main__":
    main()
