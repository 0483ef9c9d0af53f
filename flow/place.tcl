source $::env(FLOW_DIR)/setup.tcl
load_stage 2_floorplan
read_constraints $::env(SDC_FUNC)

# The mode pins are freed while the flow places and repairs, because both
# switch in shift: scan_en reaches every scan flop and test_mode every reset
# bypass, and a net held constant gets no buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# CHANNEL BLOCKAGES
# The channel between the two macros of a pair opens to the rest of the
# block only at its ends, but the placer sees it as free rows and filled it
# with directory logic whose nets then went round a macro (run 10's trial
# global route read 0.3 to 0.5 pF on nets estimated at 35 to 70 fF). Soft
# blockages keep global placement out of the channels; the registers and
# drivers that belong there are moved in below and legalized there.
set block [ord::get_db_block]
set channels 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {[$lower xMin] != [$upper xMin] || $gap <= 0 || $gap > 100 * [$block getDbUnitsPerMicron]} continue
    set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    $blockage setSoft
    incr channels
  }
}
if {$channels != 4} {
  error "expected 4 macro channels, found $channels"
}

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

# CAPTURE REGISTERS
# The registers that capture an input port or a macro's read data are moved
# beside the pin that feeds them, through any buffer that the timing-driven
# placer put on the way, and those buffers are taken out. An input leaves
# about 2.4 ns inside the block, and a macro's read data about 1.5 ns, so
# neither can afford a wire across the block. Each register's own outputs
# then have a full cycle to reach their loads.
proc capture_registers {net buffers_name} {
  upvar 1 $buffers_name buffers
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer_or_tie $master] && [regexp {^sg13g2_buf_} [$master getName]]} {
      lappend buffers [$inst getName]
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend registers {*}[capture_registers [$output getNet] buffers]
      }
    } elseif {[$iterm getMTerm] eq [$master findMTerm D] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc place_beside {inst x y} {
  global core
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
}

set capture_buffers {}
set captured 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT"
      || ![regexp {^(phy_valid|phy_tag|phy_data|chk_req_ready|chk_inv_valid|chk_inv_addr|req_valid|req_id|req_addr|axi_rready)} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  foreach inst [capture_registers $net capture_buffers] {
    place_beside $inst $x $y
    incr captured
  }
}
puts "Input capture registers moved beside their pins: $captured"

# Read data pins lie on the macro edge that faces the channel; the register
# goes just clear of the row cut-back in front of its pin.
set clearance [expr {round(12.0 * $dbu)}]
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
      set y [expr {[$macro_box yMin] - $clearance}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    foreach register [capture_registers [$iterm getNet] capture_buffers] {
      place_beside $register $x $y
      incr captured
    }
  }
}
puts "Read data capture registers moved beside their macros: $captured"
if {[llength $capture_buffers]} {
  remove_buffers {*}[lsort -unique $capture_buffers]
}
puts "Buffers removed in front of capture registers: [llength [lsort -unique $capture_buffers]]"

# MACRO INPUT DRIVERS
# The macros' address and enable inputs allow 0.38 ns of slew at the fast
# corner, less than the cells' 0.6 ns, and each is driven here by a buffer
# of its own just in front of the pin, whose short output net is held out
# of later repair. The nets up to those buffers are repaired like any other.
set drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(A_ADDR|B_ADDR|A_MEN|B_MEN)} $pin_name] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
      set y [expr {[$macro_box yMin] - $clearance}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    set name macro_input_$drivers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr drivers
  }
}
foreach inst [$block getInsts] {
  if {[string match macro_input_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
puts "Macro inputs given a buffer of their own: $drivers"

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
