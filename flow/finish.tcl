source $::env(FLOW_DIR)/setup.tcl
load_stage 5_5_eco
set block [ord::get_db_block]

# NET NAMES
# The tree script gives each of its buffers' output nets the buffer's own
# name, which neither a netlist nor a SPEF file can hold beside the
# instance, so those nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_clock
    incr renamed
  }
}
puts "Nets renamed apart from their drivers: $renamed"

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside some
# cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# FINAL CHECKS
# Unrouted nets and antenna violations are counted into the log and the
# reports, and the stage goes on to the GDS, so that a dirty layout still
# reaches sign-off, which judges both.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.txt
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "Nets with antenna violations: $antenna_nets"

# DATABASE, DEF AND NETLIST
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# GDS
# KLayout reads the DEF with the kit's LEFs and layer map, named by absolute
# path in a copy of the platform's technology file, since relative LEF paths
# count from the DEF's folder and a miss only loses the vias with a warning.
set map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram.lef]
set channel [open $platform/sg13g2.lyt]
set technology [read $channel]
close $channel
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$map</map-file>" technology
regsub {<lef-files></lef-files>} $technology \
  [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set channel [open $out_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel
# The kit's macro GDS holds these bit-cell frame cells empty, as the
# platform also allows.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/final.def \
  -rd in_files=[join [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram.gds]] \
  -rd seal_file= -rd tech_file=$out_dir/final.lyt -rd layer_map=$map \
  -rd out_file=$out_dir/final.gds -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# TIMING ON EXTRACTED PARASITICS
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set report $report_dir/final_timing.rpt
foreach corner {slow fast} {
  set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  puts [format "Final, %s corner: setup WNS %.3f ns, hold WNS %.3f ns" $corner $setup $hold]
}
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# PICTURE
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/final.png
