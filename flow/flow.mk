FLOW_DESIGN := iecc_checker
FLOW_OUT ?= build/$(FLOW_DESIGN)
FLOW_STAMPS ?= build/flow
DESIGN_JSON ?= design.json
THREADS ?= 4
PYTHON ?= python3
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

SYNTH_V := $(FLOW_OUT)/synth.v
SYNTH_JSON := $(FLOW_OUT)/synth.json
SYNTH_ODB := $(FLOW_OUT)/1_synth.odb
FLOORPLAN_ODB := $(FLOW_OUT)/2_floorplan.odb
PLACED_ODB := $(FLOW_OUT)/3_place.odb

FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_ENV = DESIGN=$(FLOW_DESIGN) OUT_DIR=$(FLOW_OUT) FLOW_DIR=flow DESIGN_JSON=$(DESIGN_JSON) \
  THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) TMPDIR=$${TMPDIR:-/tmp} \
  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$${TMPDIR:-/tmp}

# Run one OpenROAD step into its log, and show the log's end if it fails.
define flow_openroad
	@mkdir -p $(FLOW_LOGS)
	@echo "openroad $(1) -> $(FLOW_LOGS)/$(2).log"
	@$(FLOW_ENV) $(3) openroad -no_init -no_splash -exit -threads $(THREADS) flow/$(1) \
	  > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

# Write a stamp of what a stage reads and of its settings, touching it only
# when they change, so that a stage runs again after a change of content and
# not of time.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ $(1); sha256sum $(2); echo '$(FLOW_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place flow-force

# SYNTHESIS
synth: $(SYNTH_ODB)

$(FLOW_STAMPS)/synth.stamp: flow-force
	$(call flow_stamp,yosys -V; openroad -version,$(DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl flow/link.tcl flow/setup.tcl)

$(SYNTH_ODB): $(FLOW_STAMPS)/synth.stamp
	@mkdir -p $(FLOW_LOGS)
	@echo "yosys synth.tcl -> $(FLOW_LOGS)/1_synth.log"
	@$(FLOW_ENV) yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl \
	  || { tail -n 30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	$(call flow_openroad,link.tcl,1_link)

$(SYNTH_V) $(SYNTH_JSON): $(SYNTH_ODB) ;

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(FLOORPLAN_ODB)

$(FLOW_STAMPS)/floorplan.stamp: $(SYNTH_ODB) flow-force
	$(call flow_stamp,openroad -version,$(SYNTH_V) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl)

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.stamp
	$(call flow_openroad,floorplan.tcl,2_1_floorplan)
	$(call flow_openroad,scan.tcl,2_2_scan)
	$(call flow_openroad,pdn.tcl,2_3_pdn)

# PLACEMENT AND ITS TIMING AT THE SLOW CORNER
PLACE_REPORT := $(FLOW_OUT)/reports/3_place_func_timing.rpt

place: $(PLACE_REPORT)

$(FLOW_STAMPS)/place.stamp: $(FLOORPLAN_ODB) flow-force
	$(call flow_stamp,cat $(FLOW_STAMPS)/floorplan.stamp,$(SDC_FUNC) flow/setup.tcl flow/layer_rc.tcl flow/place.tcl)

$(PLACED_ODB): $(FLOW_STAMPS)/place.stamp
	$(call flow_openroad,place.tcl,3_place)

$(FLOW_STAMPS)/report.stamp: $(FLOW_STAMPS)/place.stamp flow-force
	$(call flow_stamp,cat $(FLOW_STAMPS)/place.stamp,$(SDC_SHIFT) flow/report.tcl)

$(PLACE_REPORT): $(PLACED_ODB) $(FLOW_STAMPS)/report.stamp
	$(call flow_openroad,report.tcl,3_report_shift,STAGE=3_place MODE=shift)
	$(call flow_openroad,report.tcl,3_report_func,STAGE=3_place MODE=func)
	@sed -n '3,5p' $@
