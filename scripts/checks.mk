KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_DIR := build/checks
SCAN_DIR := build/scan

.PHONY: scan-sim scan-sim-broken xcheck xcheck-undriven utilization

# SCAN SHIFT SIMULATION
# SCAN_ODB may name a later database, the final one included, and SCAN_RUN
# its run folder. The chain list stays that of the stitching.
SCAN_ODB ?= $(STITCH_ODB)
SCAN_RUN ?= stitch
SIM_CELLS := $(SCAN_DIR)/sg13g2_stdcell_q_delay.v

# Icarus lets a bit race through two flops on one edge when the second is
# clocked behind a buffer and Q has no delay. This copy of the kit's models
# gives every flop and latch output 0.1 ns.
$(SIM_CELLS): $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' $< > $@
	@test $$(grep -c 'buf #0.1 (Q' $@) -ge 20 || { echo "flop outputs not found in $<"; rm $@; exit 1; }

# $(1): run folder, $(2): settings for the netlist writer
define scan_sim
	@mkdir -p $(1)
	@echo "scan shift simulation of $(SCAN_ODB) -> $(1)"
	@$(2) SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(1)/netlist.v openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/scan_shift_sim.tcl > $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }
	@iverilog -g2012 -DFUNCTIONAL -o $(1)/sim.vvp -s scan_shift_sim_tb scripts/scan_shift_sim_tb.sv $(1)/netlist.v \
	  $(SIM_CELLS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS) > $(1)/compile.log 2>&1 \
	  || { grep -v 'ifnone with an edge' $(1)/compile.log | head -n 20; exit 1; }
	@vvp -n $(1)/sim.vvp +chains=$(SCAN_CHAINS) > $(1)/sim.log 2>&1; grep -E '^(chain|SCAN)' $(1)/sim.log | tail -n 20
endef

scan-sim: $(SCAN_ODB) $(SCAN_CHAINS) $(SIM_CELLS)
	$(call scan_sim,$(SCAN_DIR)/$(SCAN_RUN),)
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/$(SCAN_RUN)/sim.log

# The middle flop of chain 3 is bypassed in a copy of the netlist, and the
# simulation must fail on it.
scan-sim-broken: $(SCAN_ODB) $(SCAN_CHAINS) $(SIM_CELLS)
	$(call scan_sim,$(SCAN_DIR)/broken,SCAN_BREAK=3)
	@grep -q '^SCAN MISMATCH chain 3 ' $(SCAN_DIR)/broken/sim.log && grep -q '^SCAN FAIL' $(SCAN_DIR)/broken/sim.log
	@echo "scan-sim-broken: the broken chain was caught"

# FOUR-STATE RESET CHECK
# XCHECK_SOURCE is the folder whose rtl/ is simulated.
XCHECK_SOURCE ?= .
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(1): source folder, $(2): run folder
define xcheck_run
	@mkdir -p $(2)
	@iverilog -g2012 -DFUNCTIONAL -o $(2)/sim.vvp -s xcheck_tb scripts/xcheck_tb.sv $(addprefix $(1)/,$(FLOW_RTL)) \
	  $(CELL_MODELS) $(SRAM_MODELS) > $(2)/compile.log 2>&1 \
	  || { grep -v 'ifnone with an edge' $(2)/compile.log | sort -u | head -n 20; echo "XCHECK FAIL: no Icarus build"; exit 1; }
	@vvp -n $(2)/sim.vvp > $(2)/sim.log 2>&1; grep '^XCHECK' $(2)/sim.log
endef

xcheck:
	$(call xcheck_run,$(XCHECK_SOURCE),$(CHECKS_DIR)/xcheck)
	@grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/sim.log

# scan_out loses its only driver in a copy of the RTL, and the check must
# report it.
XCHECK_BROKEN := $(CHECKS_DIR)/xcheck_undriven
xcheck-undriven:
	@rm -rf $(XCHECK_BROKEN)
	@mkdir -p $(XCHECK_BROKEN)
	@cp -r $(XCHECK_SOURCE)/rtl $(XCHECK_BROKEN)/rtl
	@sed -i '/^ *assign scan_out = /d' $(XCHECK_BROKEN)/rtl/iecc_checker.sv
	@! cmp -s $(XCHECK_SOURCE)/rtl/iecc_checker.sv $(XCHECK_BROKEN)/rtl/iecc_checker.sv \
	  || { echo "no scan_out assignment to remove"; exit 1; }
	$(call xcheck_run,$(XCHECK_BROKEN),$(XCHECK_BROKEN))
	@grep -q '^XCHECK UNKNOWN scan_out' $(XCHECK_BROKEN)/sim.log && grep -q '^XCHECK FAIL' $(XCHECK_BROKEN)/sim.log
	@echo "xcheck-undriven: the undriven output was caught"

# UTILIZATION
utilization: $(SYNTH_ODB) $(FLOORPLAN_ODB)
	@mkdir -p $(CHECKS_DIR)
	@SYNTH_CELLS=$(FLOW_OUT)/reports/synth_cells.txt UTILIZATION_ODB=$(FLOORPLAN_ODB) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 \
	  || { cat $(CHECKS_DIR)/utilization.log; exit 1; }
	@grep -v '^\[INFO' $(CHECKS_DIR)/utilization.log

# HAND-OFF VIEWS AGAINST THE BLOCK
# The block is timed at each corner in a session of its own; the view check
# then compares the LEF, the SPEF of both corners and the timing models
# with it.
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_CHECK = $(PYTHON) scripts/check_views.py $(VIEW_DIR) $(FLOW_DESIGN) \
  slow=$(VIEWS_CHECK_DIR)/block_slow.txt fast=$(VIEWS_CHECK_DIR)/block_fast.txt

.PHONY: views-check views-check-bad views-check-early-bad

$(VIEWS_CHECK_DIR)/block_%.txt: $(FINAL_ODB) $(VIEW_DIR)/$(FLOW_DESIGN).v $(SDC_FUNC) scripts/views_timing.tcl
	@mkdir -p $(@D)
	@echo "openroad scripts/views_timing.tcl -> $(@D)/block_$*.log"
	@$(FLOW_ENV) CORNERS=$* VIEWS_TIMING=$@.new VIEWS_SPEF=$(VIEW_DIR)/$(FLOW_DESIGN)_$*.spef \
	  $(if $(filter slow,$*),VIEWS_PINS=1) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/views_timing.tcl > $(@D)/block_$*.log 2>&1 || { tail -n 20 $(@D)/block_$*.log; exit 1; }
	@mv $@.new $@

views-check: $(VIEWS_CHECK_DIR)/block_slow.txt $(VIEWS_CHECK_DIR)/block_fast.txt
	$(VIEWS_CHECK) --report $(VIEWS_CHECK_DIR)/views_check.txt

# One clock-to-output arc of the slow model is 5% late in a copy, and the
# check must fail on that arc.
views-check-bad: $(VIEWS_CHECK_DIR)/block_slow.txt $(VIEWS_CHECK_DIR)/block_fast.txt
	$(PYTHON) tests/cases/shift_liberty_arc.py $(VIEW_DIR)/$(FLOW_DESIGN)_slow.lib $(VIEWS_CHECK_DIR)/shifted_slow.lib axi_rvalid 1.05
	$(VIEWS_CHECK) --liberty slow=$(VIEWS_CHECK_DIR)/shifted_slow.lib --report $(VIEWS_CHECK_DIR)/views_check_bad.txt \
	  > $(VIEWS_CHECK_DIR)/views_check_bad.log; test $$? -eq 1
	grep '^FAIL slow clock to axi_rvalid rise' $(VIEWS_CHECK_DIR)/views_check_bad.log
	@echo "views-check-bad: the shifted arc was caught"

# The early clock-to-output arc of axi_rvalid is 5% late in a copy of the
# fast early model, which would make the SoC's hold check optimistic, and
# the check must fail on that arc.
views-check-early-bad: $(VIEWS_CHECK_DIR)/block_slow.txt $(VIEWS_CHECK_DIR)/block_fast.txt
	$(PYTHON) tests/cases/shift_liberty_arc.py $(VIEW_DIR)/$(FLOW_DESIGN)_fast_early.lib $(VIEWS_CHECK_DIR)/shifted_fast_early.lib axi_rvalid 1.05
	$(VIEWS_CHECK) --liberty fast_early=$(VIEWS_CHECK_DIR)/shifted_fast_early.lib --report $(VIEWS_CHECK_DIR)/views_check_early_bad.txt \
	  > $(VIEWS_CHECK_DIR)/views_check_early_bad.log; test $$? -eq 1
	grep '^FAIL fast early clock to axi_rvalid rise.*optimistic for hold' $(VIEWS_CHECK_DIR)/views_check_early_bad.log
	@echo "views-check-early-bad: the shifted early arc was caught"
