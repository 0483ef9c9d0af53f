source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set block [ord::get_db_block]
set chains 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A flop is on the lite branch when its clock leads back to the lite gate.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne {}} {
    set source [$driver getInst]
    if {[string match u_control_regs.u_lite_clock_gate.* [$source getName]]} {
      return lite
    }
    set input [expr {[[$source getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  return core
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Items are {x y flops}. Rows of items form bands about as tall as the mean
# spacing of the flops, walked in alternate directions.
proc serpentine {items upward} {
  set weight 0
  set ys {}
  foreach item $items {
    incr weight [llength [lindex $item 2]]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer $ys]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
  set band [expr {max(3780.0, sqrt(3.0 * $area / $weight))}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int(([lindex $item 1] - [lindex $ys 0]) / $band)}] $item
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    lappend order {*}[lsort -integer -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] [dict get $bands $key]]
    set forward [expr {!$forward}]
  }
  return $order
}

# SCAN FLOPS
# Synchronizers as pairs of first and second stage; synthesis names a second
# stage after the net of the highest level that it drives (the core run
# signal also reaches request_tracker, so its net is at the top).
set synchronizers {
  {u_core_reset_sync.first_stage_reg u_core_reset_sync.second_stage_reg}
  {u_control_regs.u_lite_run_sync.first_stage_reg u_control_regs.lite_run_reg}
  {u_control_regs.u_core_run_sync.first_stage_reg core_run_reg}
}
set synchronizer_names [concat {*}$synchronizers]
set items {core {} lite {}}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] has a scan input already"
  }
  dict set branch_of $inst [clock_branch $inst]
  incr count
  if {[$inst getName] ni $synchronizer_names} {
    dict lappend items [dict get $branch_of $inst] [list {*}[$inst getLocation] [list $inst]]
  }
}

# The first stage of a synchronizer feeds only its second stage, in the
# chain too, so that the crossing stays clean in every mode.
set synchronizer_flops {}
foreach pair $synchronizers {
  set first [$block findInst [lindex $pair 0]]
  set second [$block findInst [lindex $pair 1]]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "synchronizer $pair not found"
  }
  dict lappend items [dict get $branch_of $first] [list {*}[$first getLocation] [list $first $second]]
  lappend synchronizer_flops $first $second
}

# Lite flops stay in one run, placed where its middle flop is, so that a
# chain changes clock branch only twice.
set lite_flops [concat {*}[lmap item [serpentine [dict get $items lite] 1] {lindex $item 2}]]
set pool [dict get $items core]
lappend pool [list {*}[[lindex $lite_flops [expr {[llength $lite_flops] / 2}]] getLocation] $lite_flops]

# STRIPS
# Eight strips from west to east, equal in length to within one flop. Each
# chain runs north through the west half of its strip and back south through
# the east half, so both ends lie near the south edge, which holds the scan
# pins.
set pool [lsort -integer -index 0 $pool]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($count * ($chain + 1)) / $chains - ($count * $chain) / $chains}]
  set half [expr {$length / 2}]
  set strip {}
  set rest {}
  foreach item $pool {
    set weight [llength [lindex $item 2]]
    if {$weight <= $length} {
      lappend strip $item
      incr length -$weight
    } else {
      lappend rest $item
    }
  }
  set pool $rest
  set west {}
  set east {}
  foreach item $strip {
    if {$half > 0} {
      lappend west $item
      incr half -[llength [lindex $item 2]]
    } else {
      lappend east $item
    }
  }
  set order [concat [serpentine $west 1] [serpentine $east 0]]

  # Neither synchronizer stage may end a chain.
  if {[lindex $order end 2 end] in $synchronizer_flops} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend orders [concat {*}[lmap item $order {lindex $item 2}]]
}
if {[llength $pool]} {
  error "[llength $pool] flop groups left over after the strips"
}

# SCAN ENABLE
# Every scan enable must reach the scan_en port through buffers alone. An
# open one joins the port's net, for the later repair to buffer.
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_ok [dict create [$enable_port_net getId] 1]
set opened 0
foreach inst [dict keys $branch_of] {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    [$inst findITerm SCE] connect $enable_port_net
    incr opened
    continue
  }
  set path {}
  while {![dict exists $enable_ok [$net getId]]} {
    set driver [driver_of $net]
    if {$driver eq {} || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      error "scan enable of [$inst getName] comes from [$net getName], not from scan_en"
    }
    lappend path [$net getId]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach id $path {
    dict set enable_ok $id 1
  }
}
puts "Scan enables connected to scan_en now: $opened"

# SCAN ENABLE TREE
# scan_en reaches every scan flop. The repair's fanout chains on it missed
# the slew limit once routed, so the enable gets a planned tree instead:
# groups of at most eight pins, split by halving across the wider extent,
# each group driven from its centre, level by level up to the port buffer.
# The old buffers behind the port buffer are taken out first.
set enable_root $enable_port_net
foreach iterm [$enable_port_net getITerms] {
  if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]
      && [llength [$enable_port_net getITerms]] == 1} {
    set enable_root [[[$iterm getInst] findITerm X] getNet]
  }
}
set enable_sinks {}
set enable_buffers {}
set pending [list $enable_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend enable_sinks $iterm
    }
  }
}
foreach inst $enable_buffers {
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
    odb::dbNet_destroy $output_net
  }
}

proc split_groups {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $first / $count))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set points {}
foreach iterm $enable_sinks {
  lassign [[$iterm getInst] getLocation] x y
  lappend points [list $x $y $iterm]
}
set level 0
set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
while {[llength $points] > 8} {
  set next {}
  set index 0
  foreach group [split_groups $points [expr {([llength $points] + 7) / 8}]] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
    set name scan_enable_${level}_$index
    set buffer [new_cell [lindex $masters [expr {min($level, 3)}]] $name $x $y]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "Scan enable level $level: $index buffers"
  set points $next
  incr level
}
foreach point $points {
  set iterm [lindex $point 2]
  $iterm disconnect
  $iterm connect $enable_root
}
puts "Scan enable tree: [llength $enable_sinks] pins, $level levels, [llength $enable_buffers] old buffers removed"

# TEST MODE
# The chain ends use the net behind the test_mode port buffer.
set test_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_net getITerms] {
  if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
    set test_net [[[$iterm getInst] findITerm X] getNet]
  }
}

# STITCHING
# In shift the lite flops take the same clock as the rest, through a gate
# that scan_en holds open, and hold between the branches is timed in shift
# like any other path. So a chain changes branch without a lockup latch.
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set input_port [$block findBTerm scan_in\[$chain\]]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $input_port connect $net
  }
  set point [[lindex [$input_port getBPins] 0] getBBox]
  set previous [list [$point xMin] [$point yMin]]
  set wire 0
  set names {}
  foreach inst [lindex $orders $chain] {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $net
    }
    set location [$inst getLocation]
    incr wire [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
    set previous $location
    lappend names "  [$inst getName]"
  }

  # The RTL ties scan_out low. The tie goes, and an AND with test_mode keeps
  # the port low outside test mode. The gate sits by the last flop, so that
  # the long wire to the pin hangs on the gate and not on a functional net.
  set output_port [$block findBTerm scan_out\[$chain\]]
  set out_net [$output_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo" || [llength [$out_net getITerms]] != 1} {
      error "scan_out\[$chain\] is driven by [[$iterm getInst] getName]"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  $out_net rename scan_out\[$chain\]
  set gate [new_cell sg13g2_and2_1 scan_out_gate_$chain {*}$previous]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $out_net
  set point [[lindex [$output_port getBPins] 0] getBBox]
  incr wire [expr {abs([$point xMin] - [lindex $previous 0]) + abs([$point yMin] - [lindex $previous 1])}]

  set flops [llength [lindex $orders $chain]]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d wire_um %.0f" \
    $chain $chain $chain $flops [expr {$wire / 1000.0}]]
  puts $report [join $names \n]
  puts [format "Chain %d: %d flops, %.0f um from cell to cell" $chain $flops [expr {$wire / 1000.0}]]
}
close $report

# SCAN PORT BUFFERS
# Every scan port gets a buffer of its own beside its pin, as the other
# ports have since placement, so that no port meets logic directly.
set port_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {name label} [list scan_in\[$chain\] scan_in_$chain scan_out\[$chain\] scan_out_$chain] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set point [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [new_cell sg13g2_buf_2 ${label}_port_buffer [$point xMin] [$point yMin]]
    set inner [odb::dbNet_create $block ${label}_port]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    incr port_buffers
  }
}
puts "Scan ports given a buffer: $port_buffers"

# CHECKS
foreach pair $synchronizers {
  lassign $pair first_name second_name
  foreach iterm [[[[$block findInst $first_name] findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $second_name} {
      error "first stage $first_name drives [[$iterm getInst] getName]"
    }
  }
}
foreach inst $synchronizer_flops {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match scan_out_gate_* [$load getName]]} {
      error "chain ends on synchronizer flop [$inst getName]"
    }
  }
}

# ELECTRICAL REPAIR
# A chain adds a load and a wire to every flop output, which breaks the
# fanout limit of 8 on some and slew on the long hops. They are repaired
# under the placement's settings, with the mode pins free as there.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area
save_stage 3_3_stitch
