source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan
read_constraints $::env(SDC_FUNC)

# The mode pins are freed while the flow places and repairs, because both
# switch in shift: scan_en reaches every scan flop and test_mode every reset
# bypass, and a net held constant gets no buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# GLOBAL PLACEMENT
# Timing-driven placement reweights the nets of the worst paths from a
# virtual repair. Target density stays near the logic's share of the free
# rows plus room for repair and the tree.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
save_stage 3_1_global

# PORT REGISTERS
# A register that drives a request, R-channel or fetch output is moved
# beside its pin before repair, because the east outputs leave less than a
# nanosecond after the clock reaches them. The legalizer finds the nearest
# free sites later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(4.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [regexp {^(csr_|scan_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set inst [[$net getFirstOutput] getInst]
  if {[$inst findITerm CLK] eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Port registers moved beside their pins: $moved"

# TIE CELLS
# Tie loads are grouped again now that the cells have positions, so that no
# tie net spans the die.
group_tie_cells 8 40.0 1

# ELECTRICAL REPAIR
# Every port that switches gets its own buffer, then slew, capacitance and
# fanout are repaired under the grade rules.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 15 -cap_margin 15
report_design_area
save_stage 3_2_repair

# SETUP REPAIR
# The clock tree, routing and extraction move setup by several tenths of a
# nanosecond, so the placed design is repaired with margin on ideal clocks.
# The mode pins are held as in the functional mode again, because their
# trees are not functional paths, and repair otherwise strings buffers on
# scan_en to meet an input delay that only the functional mode gives it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -max_passes 5
report_design_area

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
# Tie cells and repair buffers are new since the grid was checked.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/3_place_grid_$net.txt
}
report_design_area
save_stage 3_place
