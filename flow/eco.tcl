source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# NET NAMES
# The tree script gave each of its buffers' output nets the buffer's own
# name, which a netlist cannot hold, so those nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_clock
    incr renamed
  }
}
puts "Nets renamed apart from their drivers: $renamed"

# EXTRACTED PARASITICS
# The routed nets are judged with their extracted parasitics, read back
# from SPEF as the sign-off reads them. Annotated directly, the extraction
# leaves out the coupling capacitance, and a flop output that the SPEF gives
# a slew of 1.8 ns shows under 0.31 ns.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/5_3_eco_before.spef
read_spef $out_dir/5_3_eco_before.spef
puts "Before the ECO:"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Placement of every instance before the edits, so that the nets of new,
# moved and resized cells can be found afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Slew and capacitance first, then setup at the slow corner in the
# functional mode, then hold at both corners with the mode pins free.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.03 -max_passes 3
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# CHANGED NETS
# Every net on a new, moved or resized instance loses its wires, so that
# the incremental router connects it afresh.
set changed_nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Nets on block pins and macro pins are routed afresh as well, because the
# first route reaches these off-grid pins with segments that the detailed
# router cannot read back (DRT-1010).
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set edge 1
    }
  }
  if {$edge} {
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed instances new, moved or resized, [dict size $changed_nets] nets rerouted"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set route_args [list -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
global_connect
save_stage 5_3_eco

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/5_3_eco_after.spef
read_spef $out_dir/5_3_eco_after.spef
puts "After the ECO:"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
