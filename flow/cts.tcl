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

proc clock_buffer {name master_name x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $name]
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
# plus height), or of any extent for a reach of zero.
proc cluster_points {points reach} {
  global dbu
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
# then one leaf buffer per group of at most eight registers. The number of
# stages is set so that the late arrival at the slow corner lies between
# 1.52 and 1.62 ns on this stage's estimate, below the plan's 1.60 to
# 1.65 ns because the fetch outputs leave 2.62 ns after the edge at the pin.
# The extraction reads the branch about 0.06 ns earlier than the estimate.
# Built at 1.45 to 1.60 ns, the branch landed at 1.413 ns extracted in run
# 17, 0.637 ns ahead of the latest flop, over the 0.6 ns skew limit, while
# the east outputs kept 0.19 ns of setup slack; one stage more (about
# 0.10 ns) trades part of that slack for skew.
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

# The position a distance along the branch: north first, then east.
proc branch_point {distance} {
  global branch_start_x root_y east_x east_y
  set rise [expr {$east_y - $root_y}]
  if {$distance <= $rise} {
    return [list $branch_start_x [expr {$root_y + $distance}]]
  }
  return [list [expr {$branch_start_x + $distance - $rise}] $east_y]
}

proc build_east_branch {stages} {
  global block port_net east_groups tree_buffer leaf_buffer branch_length
  set net $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [branch_point [expr {$branch_length * $stage / ($stages - 1.0)}]] x y
    set net [clock_buffer east_clock_$stage $tree_buffer $x $y $net]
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
set stages 8
set tried {}
while 1 {
  build_east_branch $stages
  estimate_parasitics -placement
  lassign [east_arrivals] earliest latest
  puts [format "East branch, %d stages: %.3f to %.3f ns" $stages $earliest $latest]
  lappend tried $stages
  if {$earliest < 1.52 && $latest < 1.62} {
    set next [expr {$stages + max(1, round((1.57 - $earliest) / 0.10))}]
  } elseif {$latest > 1.62 && $earliest > 1.52} {
    set next [expr {$stages - max(1, round(($latest - 1.57) / 0.10))}]
  } else {
    break
  }
  if {$next in $tried || $next < 2} {
    error "the east branch does not settle between 1.52 and 1.62 ns"
  }
  remove_east_branch
  set stages $next
}
if {$earliest < 1.52 || $latest > 1.62} {
  error [format "east branch spans %.3f to %.3f ns" $earliest $latest]
}

# GATED BRANCHES
# Each gate drives a single buffer beside it, because the gate is weak and
# its flops are spread. Below that buffer, up to eight flops hang directly,
# more through leaf buffers of at most eight flops each, and more than eight
# leaf buffers through middle levels of buffers too. The gate's class is the
# number of buffer levels below it.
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
  if {[llength $flops] <= 8} {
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
    while {[llength $loads] > 8} {
      set loads [cluster_loads $loads $drive_net $middle_buffer clock_gate_${gate_count}_middle_$class $reach]
      set reach 0
      incr class
    }
    dict lappend classes $class [pin_point $iterm]
  }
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
# those of higher levels one level higher each.
proc build_upper_tree {levels} {
  global tap_net tree_buffer
  set carried {}
  set level 0
  set top [tcl::mathfunc::max {*}[dict keys $levels]]
  while {$level < $top || [llength $carried] > 8} {
    incr level
    if {[dict exists $levels $level]} {
      lappend carried {*}[dict get $levels $level]
    }
    set carried [cluster_loads $carried $tap_net $tree_buffer clock_level_$level 0]
  }
  puts "Upper tree: $level levels, [llength $carried] branches from the trunk"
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
build_upper_tree $levels

# Sinks whose flops arrive more than 0.6 of a level after the median move up
# a level, once.
estimate_parasitics -placement
set arrivals {}
dict for {level points} $levels {
  foreach point $points {
    lappend arrivals [list [mean_arrival [flops_below [lindex $point 2]]] $level $point]
  }
}
set median [lindex [lsort -real [lmap item $arrivals {lindex $item 0}]] [expr {[llength $arrivals] / 2}]]
set levels {}
set raised 0
foreach item $arrivals {
  lassign $item arrival level point
  if {$arrival > $median + 0.6 * $stage} {
    incr level
    incr raised
  }
  dict lappend levels $level $point
}
puts "$raised late sinks raised a level"
remove_upper_tree
build_upper_tree $levels

# SKEW PADDING
# Every buffer that drives flops is a leaf driver. Leaf drivers whose flops
# arrive more than 0.1 ns before the median of all of them get up to two
# buffers ahead of their input, one for each pad delay of the difference.
# A second round uses the pad delay measured in the first.
set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match east_clock_* [$net getName]]} continue
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
      lappend leaf_drivers [[$net getFirstOutput] getInst]
      break
    }
  }
}
set pad_buffer sg13g2_buf_2
set pad_delay 0.10
set pads {}
set padded {}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  if {[llength $pads]} {
    set sum 0.0
    foreach pad $pads {
      set sum [expr {$sum + [late_arrival [$pad findITerm X]] - [late_arrival [$pad findITerm A]]}]
    }
    set pad_delay [expr {$sum / [llength $pads]}]
  }
  set arrivals {}
  foreach driver $leaf_drivers {
    set flops {}
    foreach load [[[$driver getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend flops [list $load [late_arrival $load]]
      }
    }
    lappend arrivals [list $driver [mean_arrival $flops]]
  }
  set sorted [lsort -real [lmap item $arrivals {lindex $item 1}]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "Padding round %d: leaf drivers %.3f to %.3f ns, median %.3f ns, pad %.3f ns" \
    $round [lindex $sorted 0] [lindex $sorted end] $target $pad_delay]
  set added 0
  foreach item $arrivals {
    lassign $item driver arrival
    if {$arrival > $target - 0.1} continue
    set name [$driver getName]
    set existing [expr {[dict exists $padded $name] ? [dict get $padded $name] : 0}]
    set count [expr {min(2 - $existing, int(round(($target - $arrival) / $pad_delay)))}]
    lassign [$driver getLocation] x y
    set pin [$driver findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      set net [$pin getNet]
      $pin disconnect
      set output [clock_buffer ${name}_pad_[expr {$existing + $index}] $pad_buffer [micron $x] [micron $y] $net]
      $pin connect $output
      lappend pads [[$output getFirstOutput] getInst]
      incr added
    }
    dict set padded $name [expr {$existing + max(0, $count)}]
  }
  puts "  $added pad buffers added"
}
estimate_parasitics -placement

# SRAM CLOCKS
# The macro clock pins join the tree in four groups, one per channel, each
# through a buffer of its own. The buffer's input goes to a tree net that
# brings the pins 0.05 to 0.20 ns ahead of the mean flop arrival. Their
# read path has a nanosecond to spare, so a small lead serves it. Run 11
# hung them 0.18 to 0.38 ns ahead, and its extraction moved them a further
# 0.04 to 0.08 ns ahead of the flops, to 0.46 ns, which took the skew over
# all sinks to 0.674 ns.
set sram_lead 0.12
set sram_lead_low 0.05
set sram_lead_high 0.20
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
set sram_target [expr {$flop_mean - $sram_lead}]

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
# first that lands its pins in the window, or else the one nearest the lead.
proc hang_group {group net index} {
  global middle_buffer
  lassign [centroid $group] x y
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
    set distance [expr {abs([micron $net_x] - $x) + abs([micron $net_y] - $y)}]
    lappend ranked [list [expr {abs($arrival + 0.2 + $distance * 0.0002 - $sram_target)}] $net]
  }
  set nearest {}
  set placed 0
  foreach choice [lrange [lsort -real -index 0 $ranked] 0 11] {
    set net [lindex $choice 1]
    set output [hang_group $group $net $index]
    set lead [expr {$flop_mean - [late_arrival [lindex $group 0 2]]}]
    if {$lead >= $sram_lead_low && $lead <= $sram_lead_high} {
      set placed 1
      break
    }
    if {$nearest eq "" || abs($lead - $sram_lead) < [lindex $nearest 0]} {
      set nearest [list [expr {abs($lead - $sram_lead)}] $net]
    }
    unhang_group $group $output
  }
  if {!$placed} {
    hang_group $group [lindex $nearest 1] $index
    puts "[[lindex $group 0 2] getName] and its group miss the window of $sram_lead_low to $sram_lead_high ns"
  }
  incr index
}
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  puts [format "%-60s %.3f ns" [$iterm getName] [late_arrival $iterm]]
}
puts [format "Mean flop arrival %.3f ns, SRAM target %.3f ns" $flop_mean $sram_target]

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
# the minimum width and spacing. The router keeps these nets on Metal4 and
# Metal5, because they are clock nets without a register clock pin.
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
# repaired at both corners, first away from the input nets with little
# setup slack (guard_input_nets in setup.tcl), then without that guard.
# The fast SRAM view is characterized at -55 C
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
set guarded_nets [guard_input_nets 1.0]
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
foreach net $guarded_nets {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/4_cts_grid_$net.txt
}
# flow/shift_hold.tcl repairs hold in the shift mode on this database and
# saves 4_cts.
save_stage 4_2_func
