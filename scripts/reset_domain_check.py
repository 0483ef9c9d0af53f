#!/usr/bin/env python3
"""Fail when a signal of one reset domain that can change between clock edges reaches a register
of the other domain through fewer than two registers.

Input: Yosys JSON (write_json) of the flattened design, with Yosys' own flip-flops (synth -flatten)
or mapped to kit cells (CLK, D, RESET_B, SET_B, SCD, SCE, Q). Every cell needs port directions,
so kit cells and macros are read with read_liberty -lib. Scan pins are not followed.

A register is in the domain of each reset port that its asynchronous reset traces back to,
through logic and the synchronizer flip-flops, or that its D logic reads directly (the first flop
of a run signal). Otherwise it is in the domain of its synchronous reset (Yosys $sdff cells), else
of the registers of known domain on its clock net, else of the first port.

An asynchronous assertion changes the reset nets and the outputs of asynchronously reset registers
between edges. A register of the other domain must not sample such a signal, nor a register that
samples one, because either may be caught in its setup window. With two registers in between, the
first has a whole cycle to settle, as in a synchronizer.
"""
import argparse
import json
import sys
from collections import deque

CLOCK_PINS = {"C", "CLK"}
ASYNC_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD", "RESET_B", "SET_B", "R", "S", "L"}
SYNC_PINS = {"SRST"}
OUTPUT_PINS = {"Q", "Q_N"}
SCAN_PINS = {"SCD", "SCE"}


def fail(message, code=2):
    print(f"reset_domain_check: {message}")
    sys.exit(code)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top")
parser.add_argument("--resets", default="core_rst_n,lite_rst_n")
args = parser.parse_args()
domains = args.resets.split(",")

with open(args.netlist) as handle:
    design = json.load(handle)
modules = design["modules"]
top = args.top or next((name for name, body in modules.items()
                        if body.get("attributes", {}).get("top")), None)
if top not in modules:
    fail(f"top module {top} not found")
module = modules[top]

# NET NAMES AND DRIVERS
names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        names.setdefault(bit, label)

port_bits = {}
for domain in domains:
    if domain not in module["ports"]:
        fail(f"reset port {domain} not found in {top}")
    port_bits[module["ports"][domain]["bits"][0]] = domain

registers = {}
logic = {}
readers = {}
for cell_name, cell in module["cells"].items():
    kind = cell["type"]
    if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
        fail(f"instance {cell_name} of {kind} is not flattened")
    directions = cell.get("port_directions")
    if directions is None:
        fail(f"cell {cell_name} of type {kind} has no port directions")
    pins = cell["connections"]
    is_register = bool(CLOCK_PINS & pins.keys()) and bool(OUTPUT_PINS & pins.keys())
    if is_register:
        sync = kind.startswith("$_SDFF")
        registers[cell_name] = {
            "clock": [bit for pin in CLOCK_PINS & pins.keys() for bit in pins[pin]],
            "async": [bit for pin, bits in pins.items() if pin in ASYNC_PINS and not sync for bit in bits],
            "sync": [bit for pin, bits in pins.items() if pin in SYNC_PINS or (sync and pin == "R") for bit in bits],
            "data": [bit for pin, bits in pins.items() if directions[pin] == "input"
                     and pin not in CLOCK_PINS | SCAN_PINS and (pin not in ASYNC_PINS or sync) for bit in bits],
            "d": pins.get("D", []),
            "out": [bit for pin in OUTPUT_PINS & pins.keys() for bit in pins[pin]],
        }
    else:
        inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
        outputs = [bit for pin, bits in pins.items() if directions[pin] != "input" for bit in bits]
        logic[cell_name] = outputs
        for bit in inputs:
            readers.setdefault(bit, []).append(cell_name)

drivers = {}
for cell_name, outputs in logic.items():
    for bit in outputs:
        drivers[bit] = ("logic", cell_name)
for cell_name, register in registers.items():
    for bit in register["out"]:
        drivers[bit] = ("register", cell_name)
logic_inputs = {}
for bit, cells in readers.items():
    for cell_name in cells:
        logic_inputs.setdefault(cell_name, []).append(bit)


def reset_sources(bits, through_registers):
    """Reset ports behind these bits, and the nets passed on the way."""
    found, seen, queue = set(), set(), deque(b for b in bits if isinstance(b, int))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_bits:
            found.add(port_bits[bit])
        kind, cell_name = drivers.get(bit, (None, None))
        if kind == "logic":
            queue.extend(logic_inputs.get(cell_name, []))
        elif kind == "register" and through_registers:
            register = registers[cell_name]
            queue.extend(b for b in register["async"] + register["d"] if isinstance(b, int))
    return found, seen


# DOMAIN OF EACH REGISTER
cone_cache = {}
async_domain = {}
tree_bits = set()
for cell_name, register in registers.items():
    key = tuple(register["async"])
    if key not in cone_cache:
        cone_cache[key] = reset_sources(register["async"], True)
    found, seen = cone_cache[key]
    async_domain[cell_name] = found
    if found:
        tree_bits |= seen

# Nets of the reset trees, without side inputs such as test_mode.
reset_nets = {domain: set() for domain in domains}
for bit in tree_bits:
    for domain in reset_sources([bit], True)[0]:
        reset_nets[domain].add(bit)
for bit, domain in port_bits.items():
    reset_nets[domain].add(bit)

# A register without an asynchronous reset whose D logic reads a reset net is the first flop of
# a run signal, or a register reset synchronously by that net.
first_stage = {}
for cell_name, register in registers.items():
    _, seen = reset_sources(register["data"], False)
    first_stage[cell_name] = {domain for domain in domains if seen & reset_nets[domain]}

clock_domain = {}
for cell_name, register in registers.items():
    for bit in register["clock"]:
        clock_domain.setdefault(bit, set()).update(async_domain[cell_name])

domain_of = {}
for cell_name, register in registers.items():
    _, seen = reset_sources(register["sync"], False)
    sync_domain = {domain for domain in domains if seen & reset_nets[domain]}
    by_clock = set().union(*(clock_domain.get(bit, set()) for bit in register["clock"]))
    domain_of[cell_name] = async_domain[cell_name] or first_stage[cell_name] or sync_domain or by_clock or None

known_clock = {}
for cell_name, register in registers.items():
    if domain_of[cell_name]:
        for bit in register["clock"]:
            known_clock.setdefault(bit, set()).update(domain_of[cell_name])
for cell_name, register in registers.items():
    if not domain_of[cell_name]:
        by_clock = set().union(*(known_clock.get(bit, set()) for bit in register["clock"]))
        domain_of[cell_name] = by_clock or {domains[0]}

# PATHS FROM SIGNALS THAT CHANGE BETWEEN EDGES
def spread(origin, queue):
    """Follow nets forward through logic, keeping the first source found for each net."""
    while queue:
        bit = queue.popleft()
        for cell_name in readers.get(bit, []):
            for out in logic[cell_name]:
                if out not in origin:
                    origin[out] = origin[bit]
                    queue.append(out)


def label(cell_name):
    return names.get(registers[cell_name]["out"][0], cell_name)


violations = []
for domain in domains:
    # Level 0: reset nets and asynchronously reset registers of the domain, and the logic they feed.
    level0 = {}
    queue = deque()
    for bit in reset_nets[domain]:
        level0[bit] = f"{names.get(bit, bit)} ({domain} reset net)"
        queue.append(bit)
    for cell_name, register in registers.items():
        if domain in async_domain[cell_name]:
            for bit in register["out"]:
                level0.setdefault(bit, f"{label(cell_name)} ({domain}, asynchronous)")
                queue.append(bit)
    spread(level0, queue)

    # Level 1: registers of the domain that sample level 0, and the logic they feed.
    level1 = {}
    queue = deque()
    for cell_name, register in registers.items():
        if domain not in domain_of[cell_name] or domain in async_domain[cell_name]:
            continue
        source = next((level0[bit] for bit in register["data"] if bit in level0), None)
        if source:
            for bit in register["out"]:
                if bit not in level0:
                    level1.setdefault(bit, f"{source} -> {label(cell_name)}")
                    queue.append(bit)
    spread(level1, queue)

    for cell_name, register in registers.items():
        if domain in domain_of[cell_name]:
            continue
        for levels in (level0, level1):
            source = next((levels[bit] for bit in register["data"] if bit in levels), None)
            if source:
                violations.append(f"{source} -> {label(cell_name)} ({','.join(sorted(domain_of[cell_name]))})")
                break

# REPORT
counts = {domain: sum(domain in found for found in domain_of.values()) for domain in domains}
asynchronous = {domain: sum(domain in found for found in async_domain.values()) for domain in domains}
print(f"reset_domain_check: {len(registers)} registers in {top}")
for domain in domains:
    print(f"  {domain}: {counts[domain]} registers, {asynchronous[domain]} with an asynchronous reset")
traced = {domain: sum(domain in async_domain[name] or domain in first_stage[name] for name in registers)
          for domain in domains}
if not registers or not all(traced.values()):
    fail("a reset domain has no register traced to its reset port, so the netlist was not traced")
for line in sorted(set(violations)):
    print(f"  VIOLATION {line}")
if violations:
    fail(f"{len(set(violations))} register(s) of one reset domain fed by fewer than two registers from a signal"
         f" that the other domain's reset changes between edges", 1)
print("reset_domain_check: PASS")
