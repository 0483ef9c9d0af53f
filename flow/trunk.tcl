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
# the trunk's antenna rule is met here. repair_antennas crashes on a block
# without global routes, so each gate input that the check reports gets a
# diode of its own, placed with every other cell locked, and only the nets
# that take one are routed again.
proc antenna_pins {path} {
  set pins {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} continue
    if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $pins [list $net $inst $pin]] < 0} {
      lappend pins [list $net $inst $pin]
    }
  }
  close $channel
  return $pins
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas_0.rpt]
for {set round 1} {$round <= 3 && $antenna_nets} {incr round} {
  set pins [antenna_pins $report_dir/${stage}_antennas_[expr {$round - 1}].rpt]
  if {![llength $pins]} {
    error "check_antennas found $antenna_nets nets but its report names no pin"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set diodes {}
  set diode_nets {}
  foreach item $pins {
    lassign $item net_name inst_name pin
    set net [$block findNet $net_name]
    set sink [$block findInst $inst_name]
    if {$net eq "NULL" || $sink eq "NULL" || ![dict exists $trunk $net_name]} {
      error "the antenna report names $inst_name/$pin on $net_name, which is not a trunk pin"
    }
    set diode [odb::dbInst_create $block $diode_master ${inst_name}_antenna_$round]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$sink getLocation]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    dict set diode_nets $net_name $net
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach diode $diodes {
    $diode setPlacementStatus FIRM
    dict set trunk_insts [$diode getName] $diode
  }
  global_connect
  puts "Antenna round $round: $antenna_nets nets over the ratio, [llength $diodes] diodes on [dict size $diode_nets] trunk nets"
  route_trunk $diode_nets antenna_$round 10
  set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas_$round.rpt]
}
route_off_layer final
set markers [dict size $open_markers]
set channel [open $report_dir/${stage}_drc.rpt w]
puts $channel [join [dict keys $open_markers] \n]
close $channel
set off_layer [dict size [off_layer_nets $trunk]]
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
check_placement -verbose
global_connect

set summary "Trunk stage: [dict size $trunk] nets, [dict size $mirrored] cells mirrored, [llength $pads] pads,\
  $markers DRC violations, $antenna_nets antenna nets, $off_layer nets off Metal4 and Metal5 beyond pin access"
puts $summary
set channel [open $report_dir/${stage}_verdict.txt w]
puts $channel [expr {$markers == 0 && $antenna_nets == 0 && $off_layer == 0 ? "pass: $summary" : "fail: $summary"}]
close $channel
save_stage $stage
