source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_verdict.tcl
source $::env(FLOW_DIR)/wire_splice.tcl
load_stage 4_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 4_4_trunk

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NET NAMES
# The tree script gives each of its buffers' output nets the buffer's own
# name, which a SPEF file cannot hold beside the instance.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_clock
    incr renamed
  }
}
puts "Nets renamed apart from their drivers: $renamed"

# TRUNK NETS AND CELLS
proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set trunk [trunk_nets $block]
set trunk_insts {}
dict for {name net} $trunk {
  foreach iterm [$net getITerms] {
    dict set trunk_insts [[$iterm getInst] getName] [$iterm getInst]
  }
}
puts "Clock trunk: [dict size $trunk] nets on [dict size $trunk_insts] cells"

# BUFFERS FACING THEIR DRIVERS
# A gate's buffer abuts the gate, but with the buffer's input at its far
# end the router joined the two across the buffer's width, about 11 um, on
# Metal3. A trunk cell is mirrored about its own axis when that brings its
# input within pin access of its driver. Mirroring keeps the footprint and
# the rails, so no cell moves.
set mirror_of {R0 MY MY R0 MX R180 R180 MX}
set near_limit [expr {round(3.0 * $dbu)}]
set mirrored {}
dict for {name net} $trunk {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [box_center [$driver getBBox]] driver_x driver_y
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $mirrored [$inst getName]]} continue
    set cell [$inst getBBox]
    lassign [box_center [$load getBBox]] load_x load_y
    set flipped_x [expr {[$cell xMin] + [$cell xMax] - $load_x}]
    set now [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set then [expr {abs($flipped_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$now <= $near_limit || $then > $near_limit} continue
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $mirror_of [$inst getOrient]]
    $inst setLocation $x $y
    if {[[$inst getBBox] xMin] != [$cell xMin] || [[$inst getBBox] yMin] != [$cell yMin]} {
      error "mirroring moved [$inst getName]"
    }
    dict set mirrored [$inst getName] [list [micron $now] [micron $then]]
  }
}
set channel [open $report_dir/${stage}_mirrored.rpt w]
dict for {name distances} $mirrored {
  puts $channel [format "%-56s %6.2f um -> %5.2f um" $name {*}$distances]
}
close $channel
puts "Trunk cells mirrored to face their drivers: [dict size $mirrored]"
check_placement -verbose

# Every trunk cell stays where it is from here to the end of the flow.
dict for {name inst} $trunk_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# PIN WINDOWS
# Metal2 and Metal3 are closed to the trunk route except over the pins of
# the nets being routed, each widened for its via stack. A window spans the height of the row
# bands that the pin reaches within one pitch, and two pitches on either
# side of the pin: with one, the Metal3 landings of the stacks, which
# follow the Metal4 tracks, came within 0.04 um of the window's edge at
# 757 places and the router could not clear them. That keeps Metal3 far
# short of the 11 um gate-to-buffer joins. Everything outside the row
# bands is closed too.
proc window_obstructions {block nets path} {
  global dbu
  set margin_x [expr {round(2 * 0.48 * $dbu)}]
  set margin_y [expr {round(0.42 * $dbu)}]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend edges [$box yMin] [$box yMax]
  }
  set edges [lsort -integer -unique $edges]
  set windows {}
  dict for {name net} $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      set x1 [expr {[$box xMin] - $margin_x}]
      set x2 [expr {[$box xMax] + $margin_x}]
      set first [lsearch -integer -sorted -bisect $edges [expr {[$box yMin] - $margin_y}]]
      set last [lsearch -integer -sorted -bisect $edges [expr {[$box yMax] + $margin_y - 1}]]
      for {set band [expr {max($first, 0)}]} {$band <= $last} {incr band} {
        dict lappend windows $band [list $x1 $x2]
      }
    }
  }
  set channel [open $path w]
  set count 0
  for {set band 0} {$band < [llength $edges] - 1} {incr band} {
    set y1 [lindex $edges $band]
    set y2 [lindex $edges $band+1]
    set open [expr {[dict exists $windows $band] ? [lsort -integer -index 0 [dict get $windows $band]] : {}}]
    set x [$die xMin]
    foreach window [concat $open [list [list [$die xMax] [$die xMax]]]] {
      lassign $window x1 x2
      if {$x1 > $x} {
        foreach layer {Metal2 Metal3} {
          puts $channel [list $layer $x $y1 [expr {min($x1, [$die xMax])}] $y2]
          incr count
        }
      }
      set x [expr {max($x, $x2)}]
    }
  }
  close $channel
  return $count
}

# TRUNK ROUTE
# The trunk is routed on its own, with every other net held out of the
# router, in a session on a DEF of this database (eco_route.tcl), and its
# wires are written back here. A later session routes a few changed nets
# with the rest of the trunk held; trunk nets in its last markers are then
# routed again with them, for at most three sessions. A session checks
# only around the nets it routes, so a marker stays open until a later
# session routes one of its nets again.
set open_markers {}
proc route_trunk {nets label iterations} {
  global out_dir report_dir stage trunk open_markers
  set block [ord::get_db_block]
  set ::env(ECO_CELLS) $out_dir/${stage}_$label.cells
  set ::env(ECO_OBSTRUCTIONS) $out_dir/${stage}_$label.obstructions
  set ::env(ECO_KEEP_CELLS) 1
  set ::env(ECO_ROUTE_ITERATIONS) $iterations
  close [open $::env(ECO_CELLS) w]
  for {set session 1} {$session <= 3} {incr session} {
    set start [clock seconds]
    set ::env(ECO_NETS) $out_dir/${stage}_${label}_$session.nets
    set ::env(ECO_WIRES) $out_dir/${stage}_${label}_$session.wires
    set ::env(ECO_DRC) $report_dir/${stage}_${label}_${session}_drc.rpt
    set ::env(ECO_DEF) $out_dir/${stage}_${label}_$session.def
    destroy_wires $nets
    set obstructions [window_obstructions $block $nets $::env(ECO_OBSTRUCTIONS)]
    set channel [open $::env(ECO_NETS) w]
    puts $channel [dict keys $nets]
    close $channel
    write_def $::env(ECO_DEF)
    set log $out_dir/logs/${stage}_${label}_$session.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
          $::env(FLOW_DIR)/eco_route.tcl >& $log}]} {
      error "trunk route ($label) failed, see $log"
    }
    set spliced [splice_wires $block $::env(ECO_WIRES)]
    set markers [eco_drc_markers $::env(ECO_DRC)]
    dict for {marker marker_nets} $open_markers {
      foreach name $marker_nets {
        if {[dict exists $nets $name]} {
          dict unset open_markers $marker
          break
        }
      }
    }
    foreach marker $markers {
      dict set open_markers "$label $session: $marker" [lmap {- name} [regexp -all -inline {net:(\S+)} $marker] {set name}]
    }
    puts "Trunk route ($label, session $session): $spliced nets routed with every other net held out,\
      $obstructions obstructions on Metal2 and Metal3, [llength $markers] DRC violations,\
      [expr {[clock seconds] - $start}] s"
    set blocking {}
    foreach marker $markers {
      foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
        if {[dict exists $trunk $name] && ![dict exists $nets $name]} {
          dict set blocking $name [dict get $trunk $name]
        }
      }
    }
    if {![llength $markers] || ![dict size $blocking]} break
    puts "Trunk route ($label): [dict size $blocking] held trunk nets in the markers routed again"
    set nets [dict merge $nets $blocking]
  }
}

file mkdir $out_dir/logs
route_trunk $trunk route 64

# LAYER CHECK
# In the first route every trunk pin has its window, and a net can drop
# into another net's window and run on Metal3 there. A segment off Metal4
# and Metal5 that is not wholly within 10 um of one of its own net's pins
# marks its net, and the marked nets are routed again with windows at their
# own pins only, while the rest of the trunk is held.
proc off_layer_nets {nets} {
  global dbu
  set reach [expr {round(10.0 * $dbu)}]
  set width [expr {2 * [[[[ord::get_db] getTech] findLayer Metal4] getWidth]}]
  set marked {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name net} $nets {
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set box [$shape getBox]
        if {[[$shape getTechLayer] getName] in {Metal4 Metal5} && min([$box dx], [$box dy]) >= $width} continue
        set near 0
        foreach pin $pins {
          if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach
              && [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          dict set marked $name $net
        }
      }
    }
  }
  return $marked
}

proc route_off_layer {label} {
  global trunk
  for {set round 1} {$round <= 2} {incr round} {
    set marked [off_layer_nets $trunk]
    puts "Layer check ($label, round $round): [dict size $marked] trunk nets off Metal4 and Metal5 beyond pin access"
    if {![dict size $marked]} break
    route_trunk $marked ${label}_layers_$round 20
  }
}

route_off_layer route

# SKEW PADDING ON THE ROUTED TRUNK
# The tree stage padded early leaf drivers on placement estimates. Here the
# trunk is extracted in a session of its own, since extraction drops the
# router's patches from the wires it reads, and the leaf nets stay on
# placement estimates. Leaf drivers whose flops arrive more than 0.1 ns
# before the median get pad buffers ahead of their input, up to two in all
# with the tree stage's, and the trunk nets that the pads split are routed
# again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
save_stage ${stage}_routed
set ::env(EXTRACT_ODB) $out_dir/${stage}_routed.odb
set ::env(EXTRACT_SPEF) $out_dir/${stage}_nominal.spef
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW_DIR)/extract_spef.tcl >& $out_dir/logs/${stage}_extract.log}]} {
  error "trunk extraction failed, see $out_dir/logs/${stage}_extract.log"
}
# read_spef drops every estimate, so the estimates are written out and the
# trunk's extraction, scaled to each corner, is merged into them.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement -spef_file $out_dir/${stage}_estimate.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec python3 $::env(FLOW_DIR)/scale_spef.py $out_dir/${stage}_nominal.spef $out_dir/${stage}_trunk_$corner.spef 1.0 $scale
  puts [exec python3 $::env(FLOW_DIR)/merge_spef.py $out_dir/${stage}_estimate_$corner.spef \
    $out_dir/${stage}_trunk_$corner.spef $out_dir/${stage}_$corner.spef]
  read_spef -corner $corner $out_dir/${stage}_$corner.spef
}

proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc leaf_arrivals {block} {
  set arrivals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match east_clock_* [$net getName]]} continue
    set flops {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
        lappend flops [late_arrival $load]
      }
    }
    if {![llength $flops]} continue
    lappend arrivals [list [[$net getFirstOutput] getInst] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
  }
  return $arrivals
}

set arrivals [leaf_arrivals $block]
set sorted [lsort -real [lmap item $arrivals {lindex $item 1}]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "Leaf drivers on the routed trunk: %.3f to %.3f ns, median %.3f ns" [lindex $sorted 0] [lindex $sorted end] $median]
set pad_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set pad_delay 0.10
set pads {}
set padded_nets {}
foreach item $arrivals {
  lassign $item driver arrival
  if {$arrival > $median - 0.1} continue
  set name [$driver getName]
  set existing 0
  foreach index {0 1} {
    if {[$block findInst ${name}_pad_$index] ne "NULL"} {
      incr existing
    }
  }
  set count [expr {min(2 - $existing, int(round(($median - $arrival) / $pad_delay)))}]
  lassign [$driver getLocation] x y
  set pin [$driver findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set pad_name ${name}_pad_[expr {$existing + $index}]
    set pad [odb::dbInst_create $block $pad_buffer $pad_name]
    set output [odb::dbNet_create $block ${pad_name}_clock]
    $output setSigType CLOCK
    $output setNonDefaultRule [$net getNonDefaultRule]
    $pin disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    $pin connect $output
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend pads $pad
    dict set padded_nets [$net getName] $net
    dict set padded_nets [$output getName] $output
  }
}
puts "Pad buffers added on the routed trunk: [llength $pads]"
if {[llength $pads]} {
  detailed_placement
  foreach pad $pads {
    $pad setPlacementStatus FIRM
    dict set trunk_insts [$pad getName] $pad
  }
  set trunk [trunk_nets $block]
  route_trunk $padded_nets pads 10
  route_off_layer pads
}

# ANTENNAS
# Later stages hold the trunk, where a diode could no longer be wired, so
# the trunk's antenna rule is met here, with the 10% margin that the flow's
# repair_antennas keeps (-ratio_margin 10) on every trunk pin. A diode
# protects a gate only through metal that joins them while the layer over
# the limit is etched. In run 22 each diode was placed beside its gate and
# the net was routed again: the router joined the diodes to the net over
# Metal5, while the gate sat at the end of a 342 um Metal4 run, and three
# rounds left two nets at Metal4 ratios of 345 and 769. Here each gate pin
# over the margin gets a diode under a Metal4 wire of its own island, the
# metal on Metal1 to Metal4 that is joined to the pin, and a via stack
# written here joins the diode to that wire. No net is routed again.
set antenna_margin 0.9
set tech [[ord::get_db] getTech]
set metal4_level [[$tech findLayer Metal4] getRoutingLevel]

# Pins whose ratio on some layer exceeds margin times the required ratio, as
# {net inst pin} keys with the worst fraction of the limit, from a verbose
# report of check_antennas. A line that the parser can't place stops the
# stage.
proc near_limit_pins {path margin} {
  set pins {}
  set ratio ""
  set net ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} continue
    if {[regexp {^\s+Layer: } $line]} continue
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+)} $line -> required]} {
      if {$ratio eq "" || $net eq ""} {
        error "antenna report $path: a required ratio without its ratio: $line"
      }
      if {$required > 0} {
        set key [list $net $inst $pin]
        set fraction [expr {$ratio / $required}]
        if {$fraction > $margin && (![dict exists $pins $key] || [dict get $pins $key] < $fraction)} {
          dict set pins $key $fraction
        }
      }
      set ratio ""
      continue
    }
    if {[string trim $line] ne "" && ![string match {*Found*} $line]} {
      error "antenna report $path: a line that the stage can't read: $line"
    }
  }
  close $channel
  return $pins
}

# A net's wire shapes and vias up to Metal4, as {low high xMin yMin xMax
# yMax} by routing level (a via spans its two metals).
proc island_items {net} {
  global metal4_level
  set items {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getRoutingLevel]
        set high [[$via getTopLayer] getRoutingLevel]
      } else {
        set low [[$shape getTechLayer] getRoutingLevel]
        set high $low
      }
      if {$high <= $metal4_level} {
        lappend items [list $low $high [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $items
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# The Metal4 wires of the gate pin's island: the items joined to the pin
# through shapes on Metal1 to Metal4, each joined to the next where their
# levels meet and their boxes touch.
proc island_metal4 {net iterm} {
  global metal4_level
  set items [island_items $net]
  set pin [$iterm getBBox]
  set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  set reached {}
  set queue {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    if {[lindex $item 0] == 1 && [boxes_touch [lrange $item 2 5] $pin_box]} {
      dict set reached $i 1
      lappend queue $i
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue i]
    lassign [lindex $items $i] low high
    set box [lrange [lindex $items $i] 2 5]
    for {set j 0} {$j < [llength $items]} {incr j} {
      if {[dict exists $reached $j]} continue
      lassign [lindex $items $j] other_low other_high
      if {$other_low > $high || $other_high < $low} continue
      if {[boxes_touch $box [lrange [lindex $items $j] 2 5]]} {
        dict set reached $j 1
        lappend queue $j
      }
    }
  }
  set wires {}
  foreach i [dict keys $reached] {
    lassign [lindex $items $i] low high
    if {$low == $metal4_level && $high == $metal4_level} {
      lappend wires [lrange [lindex $items $i] 2 5]
    }
  }
  return $wires
}

# Placement rows, and the x ranges that cells take in each, by row bottom.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
# Macros and placement blockages are kept in a list of boxes of their own,
# since they span many rows.
proc occupied_rows {block} {
  global keep_out
  set taken {}
  set keep_out {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set movable [expr {[$inst getPlacementStatus] eq "PLACED"}]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $movable]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $taken
}

# The diode's pin is reached by Via1 at (0.68, 2.38) um in the cell's own
# frame, inside the upper rectangle of pin A; in a mirrored row that point
# is 1.40 um above the row. The stack then runs 0.60 um on Metal2 towards
# the cell's middle, up Via2, along Metal3 to the Metal4 wire and up Via3
# onto it. The Metal2 and Metal3 runs give each its minimum area
# (0.144 um2) without patches. The Metal4 wire is crossed at least 0.52 um
# from the via on Metal2, so the Via3 lands 0.52 to 0.96 um beyond either
# side of the Via1.
proc diode_stack {x0 y0 orient xr} {
  set xp [expr {$x0 + 680}]
  if {$orient eq "R0"} {
    set yp [expr {$y0 + 2380}]
    set yq [expr {$y0 + 1780}]
  } else {
    set yp [expr {$y0 + 1400}]
    set yq [expr {$y0 + 2000}]
  }
  return [list $xp $yp $yq]
}

# Metal2 and Metal3 of the trunk, by net, in bins of 5 um, so that a
# diode's stack keeps clear of every other net's wiring on those layers
# (0.25 um, over the 0.21 um minimum spacing of both).
proc trunk_metal_index {nets} {
  set index {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [$shape getBox]
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {Metal2 Metal3}} {
            index_add index $layer $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_boxes [$via getBoxes]
        set dx [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap via_box $via_boxes {$via_box xMin}]]}]
        set dy [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap via_box $via_boxes {$via_box yMin}]]}]
        foreach via_box $via_boxes {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in {Metal2 Metal3}} {
            index_add index $layer $name [list [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
              [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
          }
        }
      }
    }
  }
  return $index
}

proc index_add {index_name layer name box} {
  upvar $index_name index
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      dict lappend index $layer,$bx,$by [list $name {*}$box]
    }
  }
}

# Whether a box on a layer comes within 0.25 um of another net's metal.
proc metal_conflict {index layer name box} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - 250}]
  set y1 [expr {$y1 - 250}]
  set x2 [expr {$x2 + 250}]
  set y2 [expr {$y2 + 250}]
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      if {![dict exists $index $layer,$bx,$by]} continue
      foreach item [dict get $index $layer,$bx,$by] {
        lassign $item other ox1 oy1 ox2 oy2
        if {$other ne $name && $ox1 < $x2 && $x1 < $ox2 && $oy1 < $y2 && $y1 < $oy2} {
          return 1
        }
      }
    }
  }
  return 0
}

# The Metal2 and Metal3 boxes of a diode's stack, as {layer box}.
proc stack_boxes {xp yp yq xr} {
  set boxes {}
  lappend boxes [list Metal2 [list [expr {$xp - 105}] [expr {min($yp, $yq) - 145}] [expr {$xp + 105}] [expr {max($yp, $yq) + 145}]]]
  lappend boxes [list Metal3 [list [expr {min($xp, $xr) - 145}] [expr {$yq - 105}] [expr {max($xp, $xr) + 145}] [expr {$yq + 105}]]]
  return $boxes
}

proc place_island_diode {block net iterm name round reach displace} {
  global rows taken keep_out diode_master diode_width metal_index
  set pin [$iterm getBBox]
  set gate_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set gate_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach wire [island_metal4 $net $iterm] {
    lassign $wire x1 y1 x2 y2
    if {$y2 - $y1 < $x2 - $x1} continue
    set xr [expr {($x1 + $x2) / 2}]
    foreach row $rows {
      lassign $row row_y row_x1 row_x2 orient site
      if {$orient ni {R0 MX}} continue
      if {$row_y + 3780 < $y1 || $row_y > $y2} continue
      set start [expr {$xr - $reach - 680}]
      set first [expr {$row_x1 + max(0, ($start - $row_x1 + $site - 1) / $site) * $site}]
      for {set x0 $first} {$x0 <= $xr + $reach - 680} {incr x0 $site} {
        if {$x0 + $diode_width > $row_x2} break
        lassign [diode_stack $x0 $row_y $orient $xr] xp yp yq
        set span [expr {abs($xr - $xp)}]
        if {$span < 520 || $span > $reach} continue
        if {$yq - 145 < $y1 || $yq + 145 > $y2} continue
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach range [dict get $taken $row_y] {
            lassign $range cx1 cx2 movable
            if {$cx1 < $x0 + $diode_width && $x0 < $cx2 && !($displace && $movable)} {
              set free 0
              break
            }
          }
        }
        foreach box $keep_out {
          if {[boxes_touch $box [list [expr {$x0 + 1}] [expr {$row_y + 1}] [expr {$x0 + $diode_width - 1}] [expr {$row_y + 3779}]]]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        foreach item [stack_boxes $xp $yp $yq $xr] {
          if {[metal_conflict $metal_index {*}[lindex $item 0] [$net getName] [lindex $item 1]]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set cost [expr {abs($xr - $gate_x) + abs($yq - $gate_y) + $span}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $row_y $orient $xr $xp $yp $yq]
        }
      }
    }
  }
  if {![llength $best]} {
    return ""
  }
  lassign $best cost x0 y0 orient xr xp yp yq
  set diode [odb::dbInst_create $block $diode_master ${name}_diode_$round]
  if {$diode eq "NULL"} {
    error "a cell named ${name}_diode_$round is already in the block"
  }
  $diode setOrient $orient
  $diode setLocation $x0 $y0
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  dict lappend taken $y0 [list $x0 [expr {$x0 + $diode_width}] 0]
  foreach item [stack_boxes $xp $yp $yq $xr] {
    index_add metal_index [lindex $item 0] [$net getName] [lindex $item 1]
  }
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer Metal1] ROUTED
  $encoder addPoint $xp $yp
  $encoder addTechVia [$tech findVia Via1_XY]
  $encoder addPoint $xp $yq
  $encoder addTechVia [$tech findVia Via2_YX]
  $encoder addPoint $xr $yq
  $encoder addTechVia [$tech findVia Via3_XY]
  $encoder end
  return [list $diode [expr {double($cost) / 1000}]]
}

set antenna_nets [check_antennas -verbose -report_file $report_dir/${stage}_antennas_0.rpt]
set last_report $report_dir/${stage}_antennas_0.rpt
set diodes_placed 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [near_limit_pins $report_dir/${stage}_antennas_[expr {$round - 1}].rpt $antenna_margin]
  puts "Antenna round $round: $antenna_nets nets over the ratio, [dict size $pins] trunk pins over [expr {round(100 * $antenna_margin)}]% of it"
  if {![dict size $pins]} break
  set taken [occupied_rows $block]
  set metal_index [trunk_metal_index $trunk]
  set placed_now 0
  set displacing 0
  set round_diodes {}
  set channel [open $report_dir/${stage}_antenna_diodes_$round.rpt w]
  dict for {key fraction} $pins {
    lassign $key net_name inst_name pin
    set net [$block findNet $net_name]
    set sink [$block findInst $inst_name]
    if {$net eq "NULL" || $sink eq "NULL" || ![dict exists $trunk $net_name]} {
      error "the antenna report names $inst_name/$pin on $net_name, which is not a trunk pin"
    }
    # A stack that crosses at most 0.96 um of Metal3 keeps within about
    # one cell of the diode. Where no site is free there, the diode may
    # take the place of cells that are not yet fixed, which the detailed
    # placer then moves aside: nothing but the trunk is routed yet. Run 23
    # found one trunk pin with no free site within 6 um of its island.
    set placed [place_island_diode $block $net [$sink findITerm $pin] $inst_name $round 960 0]
    if {$placed eq ""} {
      set placed [place_island_diode $block $net [$sink findITerm $pin] $inst_name $round 960 1]
      if {$placed ne ""} {
        incr displacing
      }
    }
    if {$placed eq ""} {
      puts $channel [format "%-64s %-40s %5.2f  no site under its Metal4 island" $inst_name/$pin $net_name $fraction]
      continue
    }
    lassign $placed diode distance
    lappend round_diodes $diode
    dict set trunk_insts [$diode getName] $diode
    incr diodes_placed
    incr placed_now
    puts $channel [format "%-64s %-40s %5.2f  %s at %.2f um" $inst_name/$pin $net_name $fraction [$diode getName] $distance]
  }
  close $channel
  if {$displacing} {
    # Only cells within 15 um of a new diode may move: every other placed
    # cell is locked for the legalization. With only the cells under the
    # diode free, one moved 87.7 um in the trial on run 23's database.
    set locked {}
    set moving 0
    set near [expr {round(15.0 * $dbu)}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      set under 0
      foreach diode $round_diodes {
        set diode_box [$diode getBBox]
        if {[$box xMin] < [$diode_box xMax] + $near && [$diode_box xMin] - $near < [$box xMax]
            && [$box yMin] < [$diode_box yMax] + $near && [$diode_box yMin] - $near < [$box yMax]} {
          set under 1
          break
        }
      }
      if {$under} {
        incr moving
      } else {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "Antenna round $round: $displacing diodes over cells that the detailed placer moves aside, $moving cells free to move"
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  set antenna_nets [check_antennas -verbose -report_file $report_dir/${stage}_antennas_$round.rpt]
  set last_report $report_dir/${stage}_antennas_$round.rpt
  if {!$placed_now} break
}
set margin_pins [dict size [near_limit_pins $last_report $antenna_margin]]
puts "Trunk antennas: $diodes_placed diodes on Metal4 islands, $antenna_nets nets over the ratio,\
  $margin_pins pins over [expr {round(100 * $antenna_margin)}]% of it"
route_off_layer final
set session_markers [dict size $open_markers]
set channel [open $report_dir/${stage}_drc.rpt w]
puts $channel [join [dict keys $open_markers] \n]
close $channel
set off_layer [dict size [off_layer_nets $trunk]]
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
check_placement -verbose
global_connect
save_stage ${stage}_unjudged

# VERDICT
# The route sessions' markers include the window obstructions, which exist
# only inside those sessions, and each session checks only around the nets
# that it routes. The wiring is therefore judged again as it stands in the
# saved database, without obstructions (flow/trunk_check.tcl). The
# database is handed on only when the stage passes.
set ::env(TRUNK_CHECK_ODB) $out_dir/${stage}_unjudged.odb
set ::env(TRUNK_CHECK_REPORT) $report_dir/${stage}_wiring.rpt
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      $::env(FLOW_DIR)/trunk_check.tcl >& $out_dir/logs/${stage}_check.log}]} {
  error "trunk wiring check failed to run, see $out_dir/logs/${stage}_check.log"
}
set channel [open $::env(TRUNK_CHECK_REPORT)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {![regexp {^markers: (\d+)$} [lindex $lines end] -> markers]} {
  error "$::env(TRUNK_CHECK_REPORT) does not end with its marker count"
}

set summary "Trunk stage: [dict size $trunk] nets, [dict size $mirrored] cells mirrored, [llength $pads] pads,\
  $diodes_placed island diodes, $markers DRC violations in the wiring check ($session_markers open in the route sessions),\
  $antenna_nets antenna nets, $margin_pins pins over [expr {round(100 * $antenna_margin)}]% of the antenna ratio,\
  $off_layer nets off Metal4 and Metal5 beyond pin access"
puts $summary
set passed [expr {$markers == 0 && $antenna_nets == 0 && $off_layer == 0}]
set channel [open $report_dir/${stage}_verdict.txt w]
puts $channel [expr {$passed ? "pass: $summary" : "fail: $summary"}]
close $channel
if {!$passed} {
  error "the trunk stage failed: $summary"
}
file rename -force $out_dir/${stage}_unjudged.odb $out_dir/$stage.odb
