STITCH_ODB := $(FLOW_OUT)/3_3_stitch.odb
SCAN_CHAINS := $(FLOW_OUT)/reports/scan_chains.txt

.PHONY: stitch

# SCAN CHAINS
stitch: $(STITCH_ODB)

$(FLOW_STAMPS)/stitch.stamp: $(FLOW_STAMPS)/place.stamp flow-force
	$(call flow_stamp,cat $(FLOW_STAMPS)/place.stamp,$(SDC_FUNC) flow/setup.tcl flow/layer_rc.tcl flow/scan_stitch.tcl)

$(STITCH_ODB): $(PLACED_ODB) $(FLOW_STAMPS)/stitch.stamp
	$(call flow_openroad,scan_stitch.tcl,3_3_stitch)
	@grep '^Chain' $(FLOW_LOGS)/3_3_stitch.log

$(SCAN_CHAINS): $(STITCH_ODB) ;
