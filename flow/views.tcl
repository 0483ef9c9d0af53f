source $::env(FLOW_DIR)/setup.tcl
set view $::env(VIEW)
set view_dir $out_dir/views
file mkdir $view_dir
load_stage final

# A timing model leaves out the SDC's driving cells, because it would count
# the clock port's driving cell into every arc and so hide hold at the SoC
# level.
if {$view in {slow fast}} {
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
read_constraints [expr {$view eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]

# PARASITICS
# The hand-off SPEF is the extraction at the kit's nominal rules, written
# from the slow session.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef [expr {$view eq "slow" ? "$view_dir/$design.spef" : "$out_dir/views_$view.spef"}]
write_spef $spef
read_spef $spef

# TIMING MODEL
# Only the session's own corner is loaded, so the model carries that
# corner's clock-to-output and no other. write_timing_model does not apply
# set_timing_derate, so the session reads aged copies of the libraries
# (AGED_LIB_DIR), whose cell delays carry the aging derate.
if {$view in {slow fast}} {
  if {![info exists ::env(AGED_LIB_DIR)]} {
    error "the $view model needs the aged libraries (AGED_LIB_DIR)"
  }
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
}

# ABSTRACT
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# CONSTRAINTS BY MODE
if {$view in {func shift}} {
  write_sdc -no_timestamp $view_dir/${design}_$view.sdc
}
