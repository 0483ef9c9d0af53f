source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CTS_INPUT_ODB)
source_layer_rc
set_signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer sg13g2_buf_16
set middle_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_8
set leaf_reach 80.0
set middle_reach 250.0

# Clock nets above the leaves are routed on Metal4 and Metal5, so the tree
# is estimated with Metal4 wire, not with the platform's mean clock wire.
set_wire_rc -clock -layer Metal4

read_constraints $::env(SDC_FUNC)

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# A buffer's output net is named apart from the buffer, because neither a
# netlist nor a SPEF file can hold a net and an instance of one name.
proc clock_buffer {name master_name x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The late arrival of the clock at a pin, at the slow corner.
proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Points are {x y object} in database units. They are split into count
# groups of nearly equal size by repeated halving across the wider extent.
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $first / $count))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [micron [expr {$x / $count}]] [micron [expr {$y / $count}]]]
}

proc pin_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

# Groups of at most eight points, each group within reach um across (width
# plus height), or of any extent for a reach of zero. No group spans two
# bands.
proc cluster_points {points reach} {
  global dbu
  set by_band {}
  foreach point $points {
    dict lappend by_band [point_band [lindex $point 0] [lindex $point 1]] $point
  }
  if {[dict size $by_band] > 1} {
    set groups {}
    foreach band [lsort -integer [dict keys $by_band]] {
      lappend groups {*}[cluster_points [dict get $by_band $band] $reach]
    }
    return $groups
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= 8 && ($reach == 0 || $extent <= $reach * $dbu)} {
    return [list $points]
  }
  set groups {}
  foreach part [split_points $points [expr {max(2, ($count + 7) / 8)}]] {
    lappend groups {*}[cluster_points $part $reach]
  }
  return $groups
}

# Loads are clustered, and each cluster gets its own buffer, driven from the
# net. The points of the new buffers' inputs are returned.
proc cluster_loads {points net master prefix reach} {
  set buffers {}
  set index 0
  foreach group [cluster_points $points $reach] {
    lassign [centroid $group] x y
    set output [clock_buffer ${prefix}_$index $master $x $y $net]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    lappend buffers [pin_point [[[$output getFirstOutput] getInst] findITerm A]]
    incr index
  }
  return $buffers
}

set core [$block getCoreArea]

# BANDS AND PASSAGES
# The macros stand in rows across the core. Metal4 is blocked over them, so
# a clock net whose pins lie on both sides of a row would be routed around
# it, far from its estimate and through the crowded ends of the rows. The
# free stretches of the core between the rows are bands, the free columns
# beside and between the macros are passages, and the tree is built band by
# band, with the few nets that join two bands running through a passage.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The free parts of the interval from low to high outside the given
# intervals, each at least 10 um long.
proc free_intervals {low high taken} {
  global dbu
  set free {}
  set start $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    if {$from > $start} {
      lappend free [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high > $start} {
    lappend free [list $start $high]
  }
  return [lmap interval $free {
    if {[lindex $interval 1] - [lindex $interval 0] < 10 * $dbu} continue
    set interval
  }]
}

set bands [free_intervals [$core yMin] [$core yMax] [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]
set passages [free_intervals [$core xMin] [$core xMax] [lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]
puts "Bands (um): [lmap band $bands {lmap value $band {format %.1f [micron $value]}}]"
puts "Passages (um): [lmap passage $passages {lmap value $passage {format %.1f [micron $value]}}]"

# The band of a height in database units: the one it lies in, or else the
# nearest, for points in a passage beside a macro.
proc band_of {y} {
  global bands
  set best 0
  set best_distance {}
  set index 0
  foreach band $bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# A point in a passage is reachable from every band. While home_band is
# set, as it is for a gate's flops, such a point belongs to that band;
# otherwise it belongs to the nearest.
set home_band ""
proc point_band {x y} {
  global passages home_band
  if {$home_band ne ""} {
    foreach passage $passages {
      if {$x >= [lindex $passage 0] && $x <= [lindex $passage 1]} {
        return $home_band
      }
    }
  }
  return [band_of $y]
}

# The point in um where a net from (x, y) leaves its band for the band of
# (to_x, to_y), through the side passage that makes the route shortest:
# just outside the edge of its own band that faces the other, as near to
# the target as the passage allows, 10 um from its sides. The point still
# counts as part of the source's band. A point already taken by another
# branch moves on in steps of 8 um away from the macros, so that branches
# through one passage do not crowd one spot. The gap between the macros is
# left to the trunk and to the macros' signals, which fill it.
set outer_passages [lmap passage $passages {
  if {[lindex $passage 0] > [$core xMin] && [lindex $passage 1] < [$core xMax]} continue
  set passage
}]
set doors {}
proc door {x y to_x to_y} {
  global bands outer_passages core dbu doors
  lassign [lmap value [lindex $bands [band_of [expr {round($y * $dbu)}]]] {micron $value}] low high
  set door_y [expr {$to_y > $high ? $high + 4.0 : ($to_y < $low ? $low - 4.0 : $y)}]
  set best {}
  foreach passage $outer_passages {
    lassign [lmap value $passage {micron $value}] left right
    set door_x [expr {max($left + 10.0, min($right - 10.0, $to_x))}]
    set length [expr {abs($x - $door_x) + abs($door_x - $to_x)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set step [list [expr {$left <= [micron [$core xMin]] + 1.0 ? -8.0 : 8.0}] 0.0]
      set best [list $length $door_x $step]
    }
  }
  lassign $best length door_x step
  while {[lsearch -exact $doors [format "%.0f %.0f" $door_x $door_y]] >= 0} {
    set door_x [expr {$door_x + [lindex $step 0]}]
    set door_y [expr {$door_y + [lindex $step 1]}]
  }
  lappend doors [format "%.0f %.0f" $door_x $door_y]
  return [list $door_x $door_y]
}

# The length in um of a route from (x, y) to (to_x, to_y), through a
# passage when the two lie in different bands.
proc route_length {x y to_x to_y} {
  global dbu outer_passages
  if {[band_of [expr {round($y * $dbu)}]] == [band_of [expr {round($to_y * $dbu)}]]} {
    return [expr {abs($x - $to_x) + abs($y - $to_y)}]
  }
  set best {}
  foreach passage $outer_passages {
    lassign [lmap value $passage {micron $value}] left right
    set door_x [expr {max($left + 10.0, min($right - 10.0, $to_x))}]
    set length [expr {abs($x - $door_x) + abs($door_x - $to_x) + abs($y - $to_y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Branches of a net into other bands than its driver's start at the
# passage that leads there.
proc move_to_doors {points net} {
  global dbu
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  foreach point $points {
    if {[point_band [lindex $point 0] [lindex $point 1]] == [band_of $y]} continue
    set branch [[lindex $point 2] getInst]
    lassign [$branch getLocation] branch_x branch_y
    lassign [door [micron $x] [micron $y] [micron $branch_x] [micron $branch_y]] door_x door_y
    $branch setLocation [expr {round($door_x * $dbu)}] [expr {round($door_y * $dbu)}]
  }
}

set core_bottom [micron [$core yMin]]
set core_middle [micron [expr {([$core yMin] + [$core yMax]) / 2}]]
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# SRAM CLOCK PINS
# The macros come off the clock while the tree is built over the flops and
# clock gates, and are hung on it afterwards at a point that lets them lead
# the flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $port_net} {
      error "[$iterm getName] is not on core_clk"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# EAST OUTPUT REGISTERS
# The registers behind chk_req_* and chk_inv_ready are found through their
# output buffers.
set east_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || !([string match chk_req_* $name] || $name eq "chk_inv_ready")} continue
  set net [$bterm getNet]
  while 1 {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst findITerm CLK] ne "NULL"} break
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      error "$name is driven through [$inst getName], which is no buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[[$inst findITerm CLK] getNet] ne $port_net} {
    error "[$inst getName] behind $name is not clocked by core_clk directly"
  }
  lappend east_registers $inst
}
puts "East output registers: [llength $east_registers]"
if {[llength $east_registers] != 35} {
  error "expected 35 east output registers"
}

# TRUNK
# The root buffer sits at the pin, in the gap of the south macro row, and a
# single wire runs north through the gap to the trunk buffer in the middle of
# the block, from whose net the tree spreads.
$port_net setSigType CLOCK
set root_y [expr {$core_bottom + 2.0}]
set trunk_net [clock_buffer clock_root $tree_buffer $root_x $root_y $port_net]
set tap_net [clock_buffer clock_trunk $tree_buffer $root_x $core_middle $trunk_net]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $east_registers
      && [[$iterm getInst] getName] ne "clock_root"} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

# EAST BRANCH
# The east output registers get an ungated branch of their own from the
# root: a chain of buffers north through the gap and east to the registers,
# then one leaf buffer per group of at most eight registers. The branch is
# set so that the late arrival at the slow corner lies between 1.60 and
# 1.65 ns: the fetch outputs leave 2.62 ns after the edge at the pin, and
# every other sink must lie within the skew limit of these registers.
set east_groups {}
set group {}
foreach inst [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $east_registers] {
  lassign [$inst getLocation] x y
  if {[llength $group]} {
    lassign [lindex $group 0] first_inst first_x
    if {[llength $group] == 8 || [micron [expr {$x - $first_x}]] > 100.0} {
      lappend east_groups $group
      set group {}
    }
  }
  lappend group [list $inst $x $y]
}
lappend east_groups $group

set x_sum 0.0
set y_sum 0.0
foreach inst $east_registers {
  lassign [$inst getLocation] x y
  set x_sum [expr {$x_sum + [micron $x]}]
  set y_sum [expr {$y_sum + [micron $y]}]
}
set east_x [expr {$x_sum / [llength $east_registers]}]
set east_y [expr {$y_sum / [llength $east_registers]}]
set branch_start_x [expr {$root_x + 4.0}]
set branch_length [expr {($east_y - $root_y) + ($east_x - $branch_start_x)}]

# The branch leaves the gap at the band next to the pin and runs east along
# it, then north beside the east edge, so that the gap above that band
# carries only the trunk among the clock nets.
lassign [lindex $bands [band_of [expr {round($root_y * $dbu)}]]] band_low band_high
set branch_turn_y [micron [expr {($band_low + $band_high) / 2}]]

# The position a distance along the branch: north, east, then north.
proc branch_point {distance} {
  global branch_start_x root_y east_x east_y branch_turn_y
  set first [expr {$branch_turn_y - $root_y}]
  set second [expr {$east_x - $branch_start_x}]
  if {$distance <= $first} {
    return [list $branch_start_x [expr {$root_y + $distance}]]
  }
  if {$distance <= $first + $second} {
    return [list [expr {$branch_start_x + $distance - $first}] $branch_turn_y]
  }
  return [list $east_x [expr {$branch_turn_y + $distance - $first - $second}]]
}

proc build_east_branch {stages master} {
  global block port_net east_groups leaf_buffer branch_length
  set net $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [branch_point [expr {$branch_length * $stage / ($stages - 1.0)}]] x y
    set net [clock_buffer east_clock_$stage $master $x $y $net]
  }
  set index 0
  foreach group $east_groups {
    set x_sum 0
    set y_sum 0
    foreach member $group {
      lassign $member inst x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $group]
    set leaf [clock_buffer east_clock_leaf_$index $leaf_buffer \
      [micron [expr {$x_sum / $count}]] [micron [expr {$y_sum / $count}]] $net]
    foreach member $group {
      set clock_pin [[lindex $member 0] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
    incr index
  }
}

proc remove_east_branch {} {
  global block port_net
  set branch {}
  foreach inst [$block getInsts] {
    if {[string match east_clock_* [$inst getName]]} {
      lappend branch $inst
    }
  }
  foreach inst $branch {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match east_clock_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc east_arrivals {} {
  global east_registers
  set arrivals {}
  foreach inst $east_registers {
    lappend arrivals [late_arrival [$inst findITerm CLK]]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set_propagated_clock [all_clocks]
set east_low 1.60
set east_high 1.65
set east_target [expr {($east_low + $east_high) / 2}]

# A stage of buf_16 moves the branch by about 0.12 ns, more than the window
# is wide, so the chain is tried in buf_16, buf_8 and buf_4, each with the
# number of stages that brings it nearest the middle of the window, and the
# nearest of the three is kept.
set choices {}
foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
  set stages 8
  set tried {}
  while 1 {
    build_east_branch $stages $master
    estimate_parasitics -placement
    lassign [east_arrivals] earliest latest
    set middle [expr {($earliest + $latest) / 2}]
    puts [format "East branch, %d stages of %s: %.3f to %.3f ns" $stages $master $earliest $latest]
    lappend choices [list [expr {abs($middle - $east_target)}] $stages $master]
    lappend tried $stages
    remove_east_branch
    set next [expr {$stages + round(($east_target - $middle) / ($middle / $stages))}]
    if {$next == $stages || $next in $tried || $next < 2} break
    set stages $next
  }
}
lassign [lindex [lsort -real -index 0 $choices] 0] miss stages east_master
build_east_branch $stages $east_master

# The last stage and then each leaf buffer are sized, buf_4 to buf_16, to
# bring the registers inside the window and their mean nearest its middle.
# A new size drops the estimate of the cell's nets, which is made again for
# those nets alone.
proc resize {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

estimate_parasitics -placement
set east_leaves {}
foreach inst [$block getInsts] {
  if {[string match east_clock_leaf_* [$inst getName]]} {
    lappend east_leaves $inst
  }
}

# How far the registers below the given leaf buffers lie outside the window,
# and how far their mean lies from its middle.
proc east_miss {leaves} {
  global east_low east_high east_target
  set values {}
  foreach leaf $leaves {
    foreach load [[[$leaf findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend values [late_arrival $load]
      }
    }
  }
  set outside [expr {max(0.0, $east_low - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $east_high)}]
  set offset [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $east_target)}]
  return [expr {$outside + 0.1 * $offset}]
}

proc size_east_leaves {} {
  global east_leaves
  foreach leaf $east_leaves {
    set best {}
    foreach master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      resize $leaf $master
      set miss [east_miss [list $leaf]]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    resize $leaf [lindex $best 1]
  }
  return [east_miss $east_leaves]
}

set last_stage [$block findInst east_clock_[expr {$stages - 1}]]
set best {}
foreach master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  resize $last_stage $master
  set miss [size_east_leaves]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $master [lmap leaf $east_leaves {[$leaf getMaster] getName}]]
  }
}
lassign $best miss master leaf_masters
resize $last_stage $master
foreach leaf $east_leaves leaf_master $leaf_masters {
  resize $leaf $leaf_master
}
estimate_parasitics -placement
lassign [east_arrivals] earliest latest
puts [format "East branch, %d stages of %s, the last of %s, leaves %s: %.3f to %.3f ns" $stages $east_master \
  $master [lmap leaf $east_leaves {string range [[$leaf getMaster] getName] 7 end}] $earliest $latest]
if {$earliest < $east_low || $latest > $east_high} {
  puts [format "East branch misses its window of %.2f to %.2f ns" $east_low $east_high]
}

# GATED BRANCHES
# Each gate drives a single buffer beside it, because the gate is weak and
# its flops are spread. Below that buffer, up to eight flops hang directly,
# more through leaf buffers of at most eight flops each, and more than eight
# leaf buffers through middle levels of buffers too. The gate's class is the
# number of buffer levels below it. A gate whose flops lie in more than one
# band gets at least one middle level, and the middle buffers of other bands
# than the gate's sit at the passage that leads there, so that only trunk
# nets cross to another band.
set classes {1 {} 2 {} 3 {}}
set gate_count 0
foreach iterm [$tap_net getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} continue
    if {[[$load getMTerm] getName] ne "CLK" || [[$load getInst] findITerm SCD] eq "NULL"} {
      error "[$load getName] behind [$gate getName] is no scan flop"
    }
    lappend flops [pin_point $load]
  }
  $gated_net setSigType CLOCK
  lassign [$gate getLocation] x y
  set drive_net [clock_buffer clock_gate_$gate_count \
    [expr {[llength $flops] <= 8 ? $middle_buffer : $tree_buffer}] \
    [micron [expr {$x + [[$gate getMaster] getWidth]}]] [micron $y] $gated_net]
  set home_band [band_of $y]
  set flop_bands [lsort -unique [lmap point $flops {point_band [lindex $point 0] [lindex $point 1]}]]
  if {[llength $flops] <= 8 && [llength $flop_bands] == 1} {
    foreach point $flops {
      set load [lindex $point 2]
      $load disconnect
      $load connect $drive_net
    }
    dict lappend classes 1 [pin_point $iterm]
  } else {
    set loads [cluster_loads $flops $drive_net $leaf_buffer clock_gate_${gate_count}_leaf $leaf_reach]
    set class 2
    set reach $middle_reach
    while {[llength $loads] > 8 || ([llength $flop_bands] > 1 && $class == 2)} {
      set loads [cluster_loads $loads $drive_net $middle_buffer clock_gate_${gate_count}_middle_$class $reach]
      set reach 0
      incr class
    }
    move_to_doors $loads $drive_net
    dict lappend classes $class [pin_point $iterm]
  }
  set home_band ""
  incr gate_count
}

# UNGATED FLOPS
# Free-running flops get leaf buffers, which join the upper tree with the
# gates of class 1.
set ungated {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
    lappend ungated [pin_point $iterm]
  }
}
set leaves [cluster_loads $ungated $tap_net $leaf_buffer clock_leaf $leaf_reach]
dict lappend classes 1 {*}$leaves
puts "Upper tree sinks: $gate_count clock gates, [llength $leaves] leaf buffers of free-running flops"
dict for {class points} $classes {
  puts "  class $class: [llength $points]"
}

# UPPER TREE
# The tree is built upwards from the gates and leaf buffers, eight to a
# buffer at the centre of its loads. Sinks of level 1 join at the bottom and
# those of higher levels one level higher each. The nets of a level may
# span three times as far as those of the level below, 250 um at level 1, so
# that a level's stages are alike in the channels too, where the sinks lie
# in a line and eight of them would span far more.
set upper_reach 250.0
proc build_upper_tree {levels} {
  global tap_net tree_buffer upper_reach doors doors_below
  # Each build starts from the passage spots taken below the upper tree.
  if {![info exists doors_below]} {
    set doors_below $doors
  }
  set doors $doors_below
  set carried {}
  set level 0
  set top [tcl::mathfunc::max {*}[dict keys $levels]]
  while {$level < $top || [llength $carried] > 8} {
    incr level
    if {[dict exists $levels $level]} {
      lappend carried {*}[dict get $levels $level]
    }
    set reach [expr {$upper_reach * pow(3, $level - 1)}]
    set carried [join_bands [cluster_loads $carried $tap_net $tree_buffer clock_level_$level $reach]]
  }
  puts "Upper tree: $level levels, [llength $carried] branches from the trunk"
  return $level
}

# A band other than the trunk's whose tree has come down to one buffer
# moves that buffer to the passage towards the trunk, where it joins the
# trunk's band at the next level. A chain of single buffers would be faster
# than the loaded levels beside it.
proc join_bands {points} {
  global tap_net dbu
  lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
  set tap_band [band_of $tap_y]
  set by_band {}
  foreach point $points {
    dict lappend by_band [point_band [lindex $point 0] [lindex $point 1]] $point
  }
  set joined {}
  dict for {band members} $by_band {
    if {$band == $tap_band || [llength $members] > 1} {
      lappend joined {*}$members
      continue
    }
    lassign [lindex $members 0] x y pin
    set branch [$pin getInst]
    lassign [door [micron $tap_x] [micron $tap_y] [micron $x] [micron $y]] door_x door_y
    $branch setLocation [expr {round($door_x * $dbu)}] [expr {round($door_y * $dbu)}]
    lappend joined [pin_point $pin]
  }
  return $joined
}

proc remove_upper_tree {} {
  global block tap_net
  set level_buffers {}
  foreach inst [$block getInsts] {
    if {[string match clock_level_* [$inst getName]]} {
      lappend level_buffers $inst
    }
  }
  foreach inst $level_buffers {
    set net [[$inst findITerm X] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match clock_level_* [[$load getInst] getName]]} {
        $load disconnect
        $load connect $tap_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The flops below a clock pin, as {flop clock pin, late arrival}.
proc flops_below {iterm} {
  set flops {}
  set nets [list [[[$iterm getInst] getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getInst] findITerm SCD] ne "NULL"} {
        lappend flops [list $load [late_arrival $load]]
      } else {
        lappend nets [[[$load getInst] getFirstOutput] getNet]
      }
    }
  }
  return $flops
}

proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# A first tree, with a sink's level set by its class, measures the delay of
# one level and the delay below each sink. The final tree lets each sink
# join at the level that makes up for its own delay, up to four levels
# above the fastest.
build_upper_tree $classes
estimate_parasitics -placement
set stage_sum 0.0
set stage_count 0
foreach inst [$block getInsts] {
  if {![string match clock_level_* [$inst getName]]} continue
  set input [late_arrival [$inst findITerm A]]
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set stage_sum [expr {$stage_sum + [late_arrival $load] - $input}]
      incr stage_count
    }
  }
}
set stage [expr {$stage_sum / $stage_count}]
set delays {}
dict for {class points} $classes {
  foreach point $points {
    set iterm [lindex $point 2]
    lappend delays [list [expr {[mean_arrival [flops_below $iterm]] - [late_arrival $iterm]}] $point]
  }
}
set fastest [tcl::mathfunc::min {*}[lmap item $delays {lindex $item 0}]]
set levels {}
foreach item $delays {
  lassign $item delay point
  dict lappend levels [expr {1 + min(4, int(round(($delay - $fastest) / $stage)))}] $point
}
puts [format "Tree level %.3f ns, fastest sink %.3f ns" $stage $fastest]
remove_upper_tree

# Then, in up to three rounds, sinks whose flops arrive more than half a
# level after the median move up a level, and those a whole level before it
# move down, within the levels of the tree as it stands. A sink is never
# raised above the top, and a round that leaves the tree deeper than the
# round before is undone, since either would add a level over every other
# sink.
set top [tcl::mathfunc::max {*}[dict keys $levels]]
set depth [build_upper_tree $levels]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {level points} $levels {
    foreach point $points {
      lappend arrivals [list [mean_arrival [flops_below [lindex $point 2]]] $level $point]
    }
  }
  set median [lindex [lsort -real [lmap item $arrivals {lindex $item 0}]] [expr {[llength $arrivals] / 2}]]
  set new_levels {}
  set raised 0
  set lowered 0
  foreach item $arrivals {
    lassign $item arrival level point
    if {$arrival > $median + 0.5 * $stage && $level < $top} {
      incr level
      incr raised
    } elseif {$arrival < $median - $stage && $level > 1} {
      incr level -1
      incr lowered
    }
    dict lappend new_levels $level $point
  }
  puts [format "Round %d: sinks %.3f to %.3f ns, median %.3f ns; %d raised, %d lowered" $round \
    [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]] \
    [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 0}]] $median $raised $lowered]
  if {$raised + $lowered == 0} break
  remove_upper_tree
  set new_depth [build_upper_tree $new_levels]
  if {$new_depth > $depth} {
    puts "Round $round deepens the tree and is undone"
    remove_upper_tree
    build_upper_tree $levels
    break
  }
  set depth $new_depth
  set levels $new_levels
}

# SKEW PADDING
# A buffer that drives flops is a leaf driver, and its arrival is the mean
# of its flops'. The latest leaf driver sets the target. Working down the
# tree from the trunk one level at a time, a buffer or gate whose leaf
# drivers all arrive early gets pad buffers ahead of its input, as many as
# bring the earliest of them within pad_window of the target without taking
# the latest past it, at most three. An early branch is so padded once at
# its top, not at each of its leaves.
set pad_buffer sg13g2_buf_2
set pad_delay 0.15
set pad_window 0.12

proc tree_children {inst} {
  set children {}
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set child [$load getInst]
    if {[$child findITerm SCD] eq "NULL" && ![[$child getMaster] isBlock] && [$child getFirstOutput] ne "NULL"} {
      lappend children $child
    }
  }
  return $children
}

proc flop_mean {inst} {
  set sum 0.0
  set count 0
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
      set sum [expr {$sum + [late_arrival $load]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Nodes by depth below the trunk, and the leaf drivers below each node.
set depth_nodes {}
set below {}
set pending [lmap load [$tap_net getITerms] {
  if {![$load isInputSignal]} continue
  list [$load getInst] 1
}]
set leaf_drivers {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item inst depth
  dict lappend depth_nodes $depth $inst
  set children [tree_children $inst]
  if {![llength $children] && [flop_mean $inst] ne ""} {
    lappend leaf_drivers $inst
  }
  foreach child $children {
    lappend pending [list $child [expr {$depth + 1}]]
  }
}
foreach driver $leaf_drivers {
  dict lappend below $driver $driver
}
foreach depth [lsort -integer -decreasing [dict keys $depth_nodes]] {
  foreach inst [dict get $depth_nodes $depth] {
    foreach child [tree_children $inst] {
      if {[dict exists $below $child]} {
        dict lappend below $inst {*}[dict get $below $child]
      }
    }
  }
}

set pads {}
foreach depth [lsort -integer [dict keys $depth_nodes]] {
  estimate_parasitics -placement
  if {[llength $pads]} {
    set sum 0.0
    foreach pad $pads {
      set sum [expr {$sum + [late_arrival [$pad findITerm X]] - [late_arrival [$pad findITerm A]]}]
    }
    set pad_delay [expr {$sum / [llength $pads]}]
  }
  set arrival {}
  foreach driver $leaf_drivers {
    dict set arrival $driver [flop_mean $driver]
  }
  set values [lsort -real [dict values $arrival]]
  set target [lindex $values end]
  set added 0
  foreach inst [dict get $depth_nodes $depth] {
    if {![dict exists $below $inst]} continue
    set times [lmap driver [dict get $below $inst] {dict get $arrival $driver}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set count [expr {min(3, int(($target - $latest) / (1.1 * $pad_delay)),
      int(round(($target - $pad_window - $earliest) / $pad_delay)))}]
    set pin [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$pin getNet]
      $pin disconnect
      set output [clock_buffer clock_pad_[llength $pads] $pad_buffer [micron $x] [micron $y] $net]
      $pin connect $output
      lappend pads [[$output getFirstOutput] getInst]
      incr added
    }
  }
  puts [format "Padding at depth %d: leaf drivers %.3f to %.3f ns, median %.3f ns, pad %.3f ns, %d pads added" \
    $depth [lindex $values 0] $target [lindex $values [expr {[llength $values] / 2}]] $pad_delay $added]
}
estimate_parasitics -placement
set values [lsort -real [lmap driver $leaf_drivers {flop_mean $driver}]]
puts [format "After padding: leaf drivers %.3f to %.3f ns, %d pads" [lindex $values 0] [lindex $values end] [llength $pads]]

# SRAM CLOCKS
# The macro clock pins join the tree in four groups, one per channel, each
# through a buffer of its own. The buffer's input goes to a tree net that
# brings the pins 0.10 to 0.35 ns ahead of the mean flop arrival at the slow
# corner, because the read path from the macros is the longest in the block
# and their inputs have time to spare, but no earlier than the east output
# registers' window, which bounds the skew from below. At the fast corner,
# where wire weighs more against the faster cells, the pins must not lag
# the flop mean, whose hold on the macro inputs the lead is meant to ease.
set flop_sum 0.0
set flop_count 0
foreach iterm [$block getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
      && [[$iterm getInst] findITerm SCD] ne "NULL"} {
    set flop_sum [expr {$flop_sum + [late_arrival $iterm]}]
    incr flop_count
  }
}
set flop_mean [expr {$flop_sum / $flop_count}]
set sram_target [expr {max($flop_mean - 0.22, $east_low + 0.05)}]

# The late arrival at a pin at the fast corner.
proc fast_arrival {iterm} {
  utl::redirectStringBegin
  report_arrival -scene fast -digits 3 [get_pins [$iterm getName]]
  set report [utl::redirectStringEnd]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "no fast arrival at [$iterm getName]"
  }
  return $late
}

# The fast-corner mean is taken over every 40th flop.
set sample {}
set count 0
foreach iterm [$block getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
      && [[$iterm getInst] findITerm SCD] ne "NULL" && [incr count] % 40 == 0} {
    lappend sample [fast_arrival $iterm]
  }
}
set fast_flop_mean [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clock_level_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  lappend candidates [list $net [late_arrival [$inst findITerm X]] $x $y]
}
set sram_points {}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  lappend sram_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
# Each group tries the twelve tree nets with room for one more load and of
# lowest estimated cost, where the buffer is taken as 0.2 ns, and keeps the
# first that lands its pins in the window, or else the one nearest the
# target.
# A group fed from another band gets its buffer at the passage.
proc hang_group {group net index} {
  global middle_buffer dbu
  lassign [centroid $group] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
  if {[band_of $net_y] != [band_of [expr {round($y * $dbu)}]]} {
    lassign [door [micron $net_x] [micron $net_y] $x $y] x y
  }
  set output [clock_buffer clock_sram_$index $middle_buffer $x $y $net]
  foreach point $group {
    [lindex $point 2] connect $output
  }
  estimate_parasitics -placement
  return $output
}

proc unhang_group {group output} {
  foreach point $group {
    [lindex $point 2] disconnect
  }
  odb::dbInst_destroy [[$output getFirstOutput] getInst]
  odb::dbNet_destroy $output
}

set index 0
foreach group [cluster_points $sram_points 200.0] {
  lassign [centroid $group] x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {[llength [$net getITerms]] > 8} continue
    set distance [route_length [micron $net_x] [micron $net_y] $x $y]
    lappend ranked [list [expr {abs($arrival + 0.2 + $distance * 0.0002 - $sram_target)}] $net]
  }
  set nearest {}
  set placed 0
  foreach choice [lrange [lsort -real -index 0 $ranked] 0 11] {
    set net [lindex $choice 1]
    set output [hang_group $group $net $index]
    set arrival [late_arrival [lindex $group 0 2]]
    set lead [expr {$flop_mean - $arrival}]
    set fast_lead [expr {$fast_flop_mean - [fast_arrival [lindex $group 0 2]]}]
    if {$lead >= 0.10 && $lead <= 0.35 && $arrival >= $east_low + 0.02 && $fast_lead >= 0.0} {
      set placed 1
      break
    }
    set miss [expr {abs($arrival - $sram_target) + 2 * max(0.0, -$fast_lead)}]
    if {$nearest eq "" || $miss < [lindex $nearest 0]} {
      set nearest [list $miss $net]
    }
    unhang_group $group $output
  }
  if {!$placed} {
    hang_group $group [lindex $nearest 1] $index
    puts "[[lindex $group 0 2] getName] and its group miss their window"
  }
  incr index
}
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  puts [format "%-60s %.3f ns, fast %.3f ns" [$iterm getName] [late_arrival $iterm] [fast_arrival $iterm]]
}
puts [format "Mean flop arrival %.3f ns, fast %.3f ns; SRAM target %.3f ns" $flop_mean $fast_flop_mean $sram_target]

# FANOUT
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > 8} {
    error "clock net [$net getName] drives $loads loads"
  }
}

# TRUNK RULE
# Every clock net that drives a buffer or a gate, from the root down to the
# nets into the last buffers above the flops and macros, is routed at twice
# the minimum width and spacing. The global router keeps these nets on
# Metal4 and Metal5, because they are clock nets without a register clock
# pin, but the detailed router only pays a cost for leaving a guide's layer
# and did so where run 09's trunk nets crossed a macro row through the
# crowded ends of the rows. The bands and side passages above keep the tree
# from such crossings.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set rule_width [expr {2 * [micron [$metal4 getWidth]]}]
set rule_spacing [expr {2 * [micron [$metal4 getSpacing]]}]
create_ndr -name clock_trunk -width [list Metal4:Metal5 $rule_width] -spacing [list Metal4:Metal5 $rule_spacing]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
      break
    }
  }
}
puts "Clock trunk nets: $trunk_nets"
save_stage 4_1_tree

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING REPAIR
# The clocks are propagated from here on. Setup is repaired at the slow
# corner with the SDC's functional case analysis, then the mode pins are
# freed as in placement, so that shift paths get hold repair too. Hold is
# repaired at both corners. The fast SRAM view is characterized at -55 C
# only, so the macro's fast-corner hold (DIN about 1.03 ns and ADDR about
# 0.85 ns at the slow corner) is judged with it beside the -40 C cells.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
puts "After the tree:"
report_worst_slack -max -digits 3
report_tns -digits 3

repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 3
detailed_placement
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/4_cts_grid_$net.txt
}
save_stage 4_cts
