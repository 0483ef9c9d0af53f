#!/usr/bin/env python3
"""Check the hand-off views against the routed block they were written from."""
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

# A setup or hold figure is the difference of a data and a clock arrival, so
# it is held to 2% of the larger of the two where that is more than 2% of
# the figure itself.
TOLERANCE = 0.02
EDGE_TOLERANCE_UM = 0.001
SDC_LOAD_PF = 0.015
RC_SCALE = {"slow": 1.12, "fast": 0.88}
COMPARED_ARCS = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.compared = 0
        self.path = path

    # optimistic is the sign of a difference that makes a check at the SoC
    # optimistic, which the failure then says.
    def figure(self, label, expected, found, note="", scale=0.0, names=("view", "block"), optimistic=0):
        self.compared += 1
        limit = TOLERANCE * max(abs(expected), scale)
        ok = abs(found - expected) <= limit
        share = 100 * (found - expected) / abs(expected) if expected else 0.0
        if not ok and optimistic * (found - expected) > 0:
            note += f"; {'later' if found > expected else 'lower'} than the block, so optimistic for hold"
        self.write(ok, f"{label}: {names[0]} {found:.5f}, {names[1]} {expected:.5f} ({share:+.2f}%){note}")

    def write(self, ok, text):
        line = f"{'pass' if ok else 'FAIL'} {text}"
        self.lines.append(line)
        if not ok:
            self.failures += 1
            print(line)

    def fail(self, text):
        self.write(False, text)

    def finish(self):
        Path(self.path).write_text("\n".join(self.lines) + "\n")
        verdict = "VIEWS PASS" if self.failures == 0 else "VIEWS FAIL"
        print(f"{verdict}: {self.compared} figures compared, {self.failures} failures; every figure in {self.path}")
        return 0 if self.failures == 0 else 1


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.groups = []


def read_liberty(path, report):
    root = Group("file", "")
    stack = [root]
    patterns = [
        ("open", re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')),
        ("close", re.compile(r"^\s*\}\s*$")),
        ("simple", re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")),
        ("complex", re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")),
    ]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            report.fail(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        if kind == "open":
            group = Group(match.group(1), match.group(2))
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind == "close":
            stack.pop()
        else:
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
    if len(stack) != 1:
        report.fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def liberty_pins(root, design):
    cells = [cell for library in root.groups for cell in library.groups if cell.kind == "cell" and cell.name == design]
    pins = {}
    for cell in cells:
        for group in cell.groups:
            members = group.groups if group.kind == "bus" else [group]
            for pin in members:
                if pin.kind == "pin":
                    pins[pin.name] = pin
    return pins


def interpolate(index, values, x):
    position = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# BLOCK TIMING AND PINS
def read_block(path, report):
    block = {"setup": {}, "hold": {}, "unaged_hold": {}, "output": {}, "early_output": {}, "untimed": set(), "through": [],
             "clock_tree": {}, "pins": defaultdict(list)}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        report.fail(f"{path}: incomplete, no closing line")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("setup", "hold", "unaged_hold") and len(words) == 7:
                block[words[0]][(words[1], words[2])] = (float(words[3]), float(words[4]), float(words[5]), words[6])
            elif words[0] == "output" and len(words) == 6:
                block["output"][(words[1], words[2])] = tuple(float(word) for word in words[3:])
            elif words[0] == "early_output" and len(words) == 4:
                block["early_output"][(words[1], words[2])] = float(words[3])
            elif words[0] == "clock_tree" and len(words) == 5:
                block["clock_tree"][words[2]] = (float(words[3]), float(words[4]))
            elif words[0] == "untimed" and len(words) == 3:
                block["untimed"].add(words[1])
            elif words[0] == "through" and len(words) == 3:
                block["through"].append((words[1], words[2]))
            elif words[0] == "pin" and len(words) == 8:
                block["pins"][words[1]].append((words[2], words[3], tuple(float(word) for word in words[4:])))
            elif words[0] == "die" and len(words) == 5:
                block["die"] = tuple(float(word) for word in words[1:])
            elif words[0] in ("corner", "end") and len(words) <= 2:
                block[words[0]] = words[-1]
            else:
                raise ValueError
        except ValueError:
            report.fail(f"{path}:{number}: unparsed line: {line}")
    return block


# LEF
def read_lef(path, report):
    lef = {"pins": defaultdict(list), "directions": {}, "obstructions": defaultdict(list)}
    section, pin, layer = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "USE", "PORT"):
            continue
        if key == "SIZE" and len(words) == 4:
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin = "pin", words[1]
        elif key == "DIRECTION" and section == "pin":
            lef["directions"][pin] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and len(words) == 5 and section == "pin":
            lef["pins"][pin].append((layer, tuple(float(word) for word in words[1:])))
        elif key == "RECT" and len(words) == 5 and section == "obs":
            lef["obstructions"][layer].append(tuple(float(word) for word in words[1:]))
        elif key == "END":
            if (section == "obs" and len(words) == 1) or (len(words) > 1 and words[1] == pin):
                section = None
        else:
            report.fail(f"{path}:{number}: unparsed line: {line.strip()}")
    return lef


def side(rect, die):
    x0, y0, x1, y1 = rect
    edges = [name for name, touches in (
        ("west", abs(x0 - die[0]) < EDGE_TOLERANCE_UM), ("east", abs(x1 - die[2]) < EDGE_TOLERANCE_UM),
        ("south", abs(y0 - die[1]) < EDGE_TOLERANCE_UM), ("north", abs(y1 - die[3]) < EDGE_TOLERANCE_UM)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_lef(lef, block, report):
    die = block["die"]
    report.write(lef.get("size") == (die[2] - die[0], die[3] - die[1]), f"LEF size {lef.get('size')} against the die {die}")
    groups = defaultdict(lambda: defaultdict(int))
    for pin in sorted(set(lef["pins"]) | set(block["pins"])):
        if pin not in lef["pins"] or pin not in block["pins"]:
            report.fail(f"pin {pin}: {'not in the LEF' if pin in block['pins'] else 'not in the routed database'}")
            continue
        ours = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef["pins"][pin])
        theirs = sorted((layer, tuple(round(value, 3) for value in rect)) for _, layer, rect in block["pins"][pin])
        if ours != theirs:
            report.fail(f"pin {pin}: LEF shapes {ours[:2]} differ from the database's {theirs[:2]}")
            continue
        io = block["pins"][pin][0][0]
        if lef["directions"].get(pin) != io:
            report.fail(f"pin {pin}: LEF direction {lef['directions'].get(pin)}, database {io}")
        sides = {side(rect, die) for _, rect in lef["pins"][pin]}
        layers = {layer for layer, _ in lef["pins"][pin]}
        if pin in ("VDD", "VSS"):
            report.write(layers == {"TopMetal1"}, f"supply pin {pin}: {len(ours)} shapes on {', '.join(sorted(layers))}")
            continue
        groups[(bus_name(pin), "/".join(sorted(sides)), "/".join(sorted(layers)))]["count"] += 1
    for (name, sides, layers), count in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        ok = sides in ("west", "east", "south")
        report.write(ok, f"pins {name}: {count['count']} on the {sides} edge, {layers}, LEF equal to the database")
    obstructed = sorted(lef["obstructions"])
    wanted = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    whole = all(rects == [die] for rects in lef["obstructions"].values())
    report.write(obstructed == wanted and whole, f"LEF obstructions on {', '.join(obstructed)}, each over the whole die: {whole}")


# SPEF
def check_spef(views, design, report):
    totals = {}
    for corner in RC_SCALE:
        path = views / f"{design}_{corner}.spef"
        total, nets = 0.0, 0
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
        totals[corner] = (total, nets)
    ratio = totals["slow"][0] / totals["fast"][0] if totals["fast"][0] else 0.0
    report.figure(f"SPEF total capacitance slow over fast ({totals['slow'][1]} and {totals['fast'][1]} nets)",
                  RC_SCALE["slow"] / RC_SCALE["fast"], ratio, names=("ratio", "RC scales"))
    report.write(totals["slow"][1] == totals["fast"][1] > 0, f"SPEF net counts slow {totals['slow'][1]}, fast {totals['fast'][1]}")


# PORTS OF EVERY VIEW
def check_ports(views, design, lef, pins, report):
    text = (views / f"{design}.v").read_text()
    module = re.search(rf"module {design}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    netlist = set()
    if module:
        for width, names in re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
            for name in names.replace(",", " ").split():
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    netlist.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    netlist.add(name)
    signal_lef = set(lef["pins"]) - {"VDD", "VSS"}
    liberty = set(pins) - {"VDD", "VSS"}
    report.write(bool(netlist) and netlist == signal_lef == liberty,
                 f"ports: netlist {len(netlist)}, LEF {len(signal_lef)}, Liberty {len(liberty)}, "
                 f"differences {sorted(netlist ^ signal_lef | netlist ^ liberty)[:6]}")


# TIMING MODEL AGAINST THE BLOCK
def arcs(pin, report, corner):
    found = {}
    for timing in pin.groups:
        if timing.kind != "timing":
            continue
        kind = timing.attributes.get("timing_type")
        related = timing.attributes.get("related_pin", "core_clk")
        if related != "core_clk":
            report.fail(f"{corner} {pin.name}: arc {kind} related to {related}, not core_clk")
        for table in timing.groups:
            if (kind, table.kind) in found:
                report.fail(f"{corner} {pin.name}: a second {kind} {table.kind} table")
            found[(kind, table.kind)] = table
    return found


def check_timing(corner, pins, block, report, model_name=""):
    corner = f"{corner} {model_name}".strip()
    tree = arcs(pins.get("core_clk", Group("pin", "core_clk")), report, corner)
    for edge in ("rise", "fall"):
        early, late = block["clock_tree"].get(edge, (None, None))
        for kind, value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
            table = tree.pop((kind, f"cell_{edge}"), None)
            if table is None or value is None:
                report.fail(f"{corner} insertion delay core_clk {kind} {edge}: missing in the {'model' if value is not None else 'block'}")
                continue
            report.figure(f"{corner} insertion delay core_clk {kind} {edge}", value, numbers(table.attributes["values"])[0])
    for kind, table in tree:
        report.fail(f"{corner} core_clk: arc {kind} {table} not compared")

    for source, target in block["through"]:
        report.fail(f"{corner} combinational path {source} to {target} is not compared")
    for name, pin in sorted(pins.items()):
        if name in ("core_clk", "VDD", "VSS"):
            continue
        model = arcs(pin, report, corner)
        direction = pin.attributes.get("direction")
        for kind, _ in model:
            if kind not in COMPARED_ARCS:
                report.fail(f"{corner} {name}: arc {kind} not compared")
        if direction == "input":
            for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
                for edge in ("rise", "fall"):
                    table = model.get((kind, f"{edge}_constraint"))
                    figure = block[check].get((name, edge))
                    unaged = block["unaged_hold"].get((name, edge))
                    part = ""
                    if check == "hold" and model_name == "early" and figure and unaged and unaged[0] > figure[0]:
                        figure, part = unaged, ", unaged part"
                    label = f"{corner} {check} {name} {edge}"
                    if table is None and figure is None:
                        continue
                    if table is None or figure is None:
                        report.fail(f"{label}: missing arc in the {'model' if table is None else 'block'}")
                        continue
                    value, data, clock, endpoint = figure
                    report.figure(label, value, numbers(table.attributes["values"])[0],
                                  f", at {endpoint} (data {data:.5f}, clock {clock:.5f}{part})", max(abs(data), abs(clock)),
                                  optimistic=-1 if check == "hold" else 0)
        elif direction == "output":
            capacitance = float(pin.attributes.get("capacitance", "nan"))
            for edge in ("rise", "fall"):
                table = model.get(("rising_edge", f"cell_{edge}"))
                figure = block["output"].get((name, edge))
                label = f"{corner} clock to {name} {edge}"
                if table is None and figure is None:
                    continue
                if table is None or figure is None:
                    report.fail(f"{label}: missing arc in the {'model' if table is None else 'block'}")
                    continue
                late, early, load = figure
                value = interpolate(numbers(table.attributes["index_1"]), numbers(table.attributes["values"]), load)
                unaged = block["early_output"].get((name, edge))
                if model_name != "early":
                    report.figure(label, late, value, f", at {load:.5f} pF; earliest {early:.5f} ns aged")
                elif unaged is None:
                    report.fail(f"{label}: no unaged earliest arrival in the block")
                else:
                    report.figure(label, unaged, value, f", at {load:.5f} pF", optimistic=1)
                report.figure(f"{corner} load of {name} {edge} (pin capacitance and {SDC_LOAD_PF} pF)", load, capacitance + SDC_LOAD_PF)
        else:
            report.fail(f"{corner} {name}: direction {direction}")
        if direction in ("input", "output") and name in block["untimed"] and model:
            report.fail(f"{corner} {name}: the model has arcs that the block does not time")
    for (name, edge) in list(block["setup"]) + list(block["output"]):
        if name not in pins:
            report.fail(f"{corner} {name}: not in the model")


# The SoC reads the early model with read_liberty -min, and OpenSTA pairs it
# with the late model port by port and arc by arc. Only the clock-to-output
# tables may differ, and the hold tables may be higher.
def check_pairing(corner, late, early, report):
    compared = 0
    for name in sorted(set(late) | set(early)):
        if name not in late or name not in early:
            report.fail(f"{corner} early model: pin {name} {'only in the early' if name in early else 'not in the early'} model")
            continue
        if late[name].attributes.get("direction") != early[name].attributes.get("direction"):
            report.fail(f"{corner} early model: pin {name} direction differs")
        tables = [{(timing.attributes.get("timing_type"), timing.attributes.get("related_pin"), table.kind): table
                   for timing in pin.groups if timing.kind == "timing" for table in timing.groups}
                  for pin in (late[name], early[name])]
        if set(tables[0]) != set(tables[1]):
            report.fail(f"{corner} early model: arcs of {name} differ, {sorted(set(tables[0]) ^ set(tables[1]))[:4]}")
            continue
        for key, table in tables[0].items():
            compared += 1
            moved = key[0] == "rising_edge" and key[2] in ("cell_rise", "cell_fall")
            early_table = tables[1][key]
            if key[0] == "hold_rising":
                lower = [pair for pair in zip(numbers(table.attributes["values"]), numbers(early_table.attributes["values"]))
                         if pair[1] < pair[0]]
                if lower:
                    report.fail(f"{corner} early model: {name} hold {key[2]} {lower[0][1]:.5f} below the late model's {lower[0][0]:.5f}")
            elif not moved and table.attributes != early_table.attributes:
                report.fail(f"{corner} early model: {name} {key[0]} {key[2]} differs from the late model")
    report.write(compared > 0, f"{corner} early model: {len(late)} pins and {compared} tables paired with the late model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("design")
    parser.add_argument("block", nargs="+", help="CORNER=FILE, the block's own timing and pins")
    parser.add_argument("--liberty", action="append", default=[],
                        help="MODEL=FILE in place of the view, MODEL one of slow, fast, slow_early and fast_early")
    parser.add_argument("--report", default="views_check.txt")
    args = parser.parse_args()
    report = Report(args.report)

    names = [f"{args.design}{suffix}" for suffix in (".gds", ".v", ".lef", "_slow.spef", "_fast.spef", "_func.sdc",
                                                     "_shift.sdc")]
    liberty = {f"{corner}{model}": args.views / f"{args.design}_{corner}{model}.lib"
               for corner in RC_SCALE for model in ("", "_early")}
    for model, path in (item.split("=", 1) for item in args.liberty):
        if model not in liberty:
            parser.error(f"--liberty {model}: no such model")
        liberty[model] = Path(path)
    blocks = dict(item.split("=", 1) for item in args.block)
    missing = [str(path) for path in [args.views / name for name in names] + list(liberty.values())
               + [Path(path) for path in blocks.values()] if not path.is_file()]
    if missing or set(blocks) != set(RC_SCALE):
        report.fail(f"missing: {', '.join(missing) or 'a block file for each of ' + ', '.join(RC_SCALE)}")
        return report.finish()

    lef = read_lef(args.views / f"{args.design}.lef", report)
    timing = {corner: read_block(blocks[corner], report) for corner in RC_SCALE}
    with_pins = [corner for corner in RC_SCALE if timing[corner]["pins"]]
    if with_pins:
        check_lef(lef, timing[with_pins[0]], report)
    else:
        report.fail("no block file lists the database's pins")
    check_spef(args.views, args.design, report)
    for corner in RC_SCALE:
        if timing[corner].get("corner") != corner:
            report.fail(f"{blocks[corner]} was timed at the {timing[corner].get('corner')} corner, not {corner}")
        pins = liberty_pins(read_liberty(liberty[corner], report), args.design)
        early_pins = liberty_pins(read_liberty(liberty[f"{corner}_early"], report), args.design)
        if not pins or not early_pins:
            report.fail(f"{liberty[corner] if not pins else liberty[corner + '_early']}: no cell {args.design}")
            continue
        if corner == "slow":
            check_ports(args.views, args.design, lef, pins, report)
        check_timing(corner, pins, timing[corner], report)
        check_pairing(corner, pins, early_pins, report)
        check_timing(corner, early_pins, timing[corner], report, "early")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
