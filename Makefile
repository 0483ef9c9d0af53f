# iecc_checker: RTL to GDS on IHP SG13G2
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
export TMPDIR ?= /tmp
CONFIG := signoff/iecc_checker.toml

include flow/flow.mk
include flow/scan.mk
CTS_INPUT_ODB ?= $(STITCH_ODB)
include flow/backend.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help test test-checks function early floorplan-check reset-domain-check reset-domain-bad reset-domain-sync-bad floorplan-check-bad constrained-bad open-net-bad eco-verdict-bad trunk-check-bad signoff picture clean

help:
	@echo "make test      checks run by CI: lock, design, bench, coverage, mutants, flow to placement, early sign-off, floorplan"
	@echo "make function  signoff lock, design, bench, coverage and mutants"
	@echo "make place     synthesis, floorplan and placement"
	@echo "make model     Murphi models of the ordering protocol (outside CI)"
	@echo "make route     clock tree and routing; make finish: fill, GDS and netlist; make views: hand-off views"
	@echo "make views-check  the views against the routed block; make views-check-bad: the same on a shifted model"
	@echo "make views-check-early-bad  the same on an early model whose clock-to-output arc is shifted later"
	@echo "make signoff   the block to GDS, the own checks and the whole sign-off run"

# FUNCTION
FUNCTION_JOBS ?= $(THREADS)

function:
	signoff run $(CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# EARLY SIGN-OFF AND FLOORPLAN CHECK ON THE PLACED, STITCHED DATABASE
early: $(STITCH_ODB)
	signoff run $(CONFIG) -j $(THREADS) --early $(STITCH_ODB) --out build/signoff/early

floorplan-check: $(STITCH_ODB)
	CHECK_ODB=$(STITCH_ODB) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

reset-domain-check: $(SYNTH_JSON)
	$(PYTHON) scripts/reset_domain_check.py $(SYNTH_JSON)

# CI CHECKS
# The function checks run beside synthesis and placement, on the cores of the
# CI machine that the flow's THREADS leave free. The flow keeps THREADS, so
# that its placement is the one that make signoff builds.
CI_CORES := 15

test:
	$(MAKE) --no-print-directory -j 4 -O FUNCTION_JOBS=$$(( $(CI_CORES) - $(THREADS) )) test-checks

test-checks: function place stitch early floorplan-check reset-domain-check

# OWN CHECKS ON BAD INPUTS
# Each target passes only when its check fails on the bad input.
build/reset_domain_bad.json: tests/cases/reset_domain_bad.sv
	@mkdir -p build
	yosys -q -p "read_slang $<; synth -flatten -top reset_domain_bad; write_json $@"

reset-domain-bad: build/reset_domain_bad.json
	$(PYTHON) scripts/reset_domain_check.py $<; test $$? -eq 1

build/reset_domain_sync_bad.json: tests/cases/reset_domain_sync_bad.sv
	@mkdir -p build
	yosys -q -p "read_slang $<; synth -flatten -top reset_domain_sync_bad; write_json $@"

reset-domain-sync-bad: build/reset_domain_sync_bad.json
	$(PYTHON) scripts/reset_domain_check.py $<; test $$? -eq 1

floorplan-check-bad: $(STITCH_ODB)
	CHECK_INPUT_ODB=$(STITCH_ODB) CHECK_BAD_ODB=build/bad_floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/bad_macro_orientation.tcl
	CHECK_ODB=build/bad_floorplan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; test $$? -eq 1

# The control outputs lose their output delays in a copy of the functional
# SDC, and the flow's constraint check must stop on them.
constrained-bad: $(PLACED_ODB)
	@mkdir -p build/checks
	grep -v 'set_output_delay.*csr_\*' $(SDC_FUNC) > build/checks/unconstrained_bad.sdc
	@! cmp -s $(SDC_FUNC) build/checks/unconstrained_bad.sdc || { echo "no output delay to remove"; exit 1; }
	$(FLOW_ENV) BAD_SDC=build/checks/unconstrained_bad.sdc \
	  openroad -no_init -no_splash -exit -threads $(THREADS) tests/cases/unconstrained_bad.tcl

# The ECO's open-net check must report the net of a small SPEF whose
# resistors leave one load apart from its driver.
open-net-bad:
	$(PYTHON) flow/spef_opens.py tests/cases/open_net_bad.spef; test $$? -eq 1

# The ECO's verdict must reject each bad outcome (open net, clock net
# rewired, router markers, setup, hold, slew or capacitance worse than
# before) and refuse a router report that it can't read.
eco-verdict-bad:
	tclsh tests/cases/eco_verdict_bad.tcl

# The trunk stage's wiring check must count a marker where a copy of the
# trunk stage's database has a trunk wire 0.1 um beside another trunk net.
trunk-check-bad: $(TRUNK_ODB)
	@mkdir -p build/checks
	CHECK_INPUT_ODB=$(TRUNK_ODB) CHECK_BAD_ODB=build/checks/trunk_check_bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/trunk_check_bad.tcl
	TRUNK_CHECK_ODB=build/checks/trunk_check_bad.odb TRUNK_CHECK_REPORT=build/checks/trunk_check_bad.rpt THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit flow/trunk_check.tcl
	@tail -1 build/checks/trunk_check_bad.rpt
	@! grep -qx 'markers: 0' build/checks/trunk_check_bad.rpt

# README PICTURE
PICTURE_ODB ?= $(PLACED_ODB)
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=doc/images/iecc_checker_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# SIGN-OFF
# Builds the block from a clean checkout to GDS and the hand-off views, runs
# the own checks on the final database and netlist, then the sign-off
# command, and writes the run's record whatever the verdict. An own check
# that fails does not stop the sign-off run, but fails the target. The first
# full pass routes even when the global route misses its verdict, so
# ROUTE_FORCE is set here, and the verdict stands in the record. Likewise an
# ECO that fails its own check hands on the routed database (ECO_FALLBACK),
# and its verdict stands in the record. signoff
# renews runs/signoff.csv, which its record check compares later runs with.
SIGNOFF_REPORT := build/signoff/$(FLOW_DESIGN)/report.json
RUN_RECORD ?= runs/signoff_record.rst

signoff:
	$(MAKE) views ROUTE_FORCE=1 ECO_FALLBACK=1
	status=0; \
	$(MAKE) -k clock-report scan-sim xcheck utilization views-check ROUTE_FORCE=1 ECO_FALLBACK=1 \
	  SCAN_ODB=$(FINAL_ODB) SCAN_RUN=final || status=1; \
	CHECK_ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl || status=1; \
	signoff run $(CONFIG) -j $(THREADS) --record || status=1; \
	$(PYTHON) scripts/run_record.py $(FLOW_OUT) $(SIGNOFF_REPORT) $(RUN_RECORD) || status=1; \
	exit $$status

clean:
	rm -rf build/*
