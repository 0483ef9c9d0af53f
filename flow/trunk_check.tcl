# TRUNK WIRING CHECK
# Judges the trunk stage's wiring as it stands in the database, with none
# of the window obstructions that exist only inside the trunk route's
# sessions: the router's own checker (check_drc) runs over the whole block,
# where the trunk nets are the only nets with wires. Its markers are
# written to TRUNK_CHECK_REPORT and counted, with one exception, which is
# listed in the same report with its count: a marker that names a single
# net and whose box lies wholly inside that net's own metal on the marker's
# layer is no gap. check_drc reports such markers where a wide trunk wire
# meets its own narrower jogs and via landings (3 on run 21's routed block,
# which passed the sign-off's DRC, and 10 on run 22's trunk stage).
#
# Inputs (environment): TRUNK_CHECK_ODB, TRUNK_CHECK_REPORT, THREADS.
# The last line of the report reads "markers: N" with the count that fails
# the stage when above 0. A marker that the script can't read stops it.
set_thread_count $::env(THREADS)
read_db $::env(TRUNK_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# check_drc needs the global router's grid, which a block that has not
# been routed globally lacks; the flow's grid is 7.2 um.
if {[$block getGCellGrid] eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  set die [$block getDieArea]
  set step [expr {round(7.2 * $dbu)}]
  $grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set raw $::env(TRUNK_CHECK_REPORT).drc
file delete $raw
drt::check_drc -output_file $raw
if {![file exists $raw]} {
  error "check_drc wrote no report ($raw)"
}

# The metal of a net on one layer: its wire's path shapes, the via
# landings, and the patches that the path iterator leaves out.
proc net_metal {net layer_name} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {![$shape isVia]} {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        if {[[$via_box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
            [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$op == 5} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == 8 && [[$decoder getLayer] getName] eq $layer_name} {
      set start [$decoder getJunctionId]
      lassign [lmap index [list $start [incr start] [incr start] [incr start]] {$wire getData $index}] x1 y1 x2 y2
      lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $boxes
}

# Whether every point of a 5 nm grid inside the box is covered by one of
# the boxes.
proc covered {box boxes} {
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 + 2}]} {$x < $x2} {incr x 5} {
    for {set y [expr {$y1 + 2}]} {$y < $y2} {incr y 5} {
      set hit 0
      foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x >= $ox1 && $x <= $ox2 && $y >= $oy1 && $y <= $oy2} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

set channel [open $raw]
set text [read $channel]
close $channel
set entries [regexp -all -inline -line {^violation type:.*\n.*srcs:.*\n.*bbox.*} $text]
set total [regexp -all -line {^violation type:} $text]
if {[llength $entries] != $total} {
  error "$raw: [llength $entries] of $total markers could be read"
}
set counted {}
set inside {}
foreach entry $entries {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $entry -> x1 y1 x2 y2 layer]} {
    error "$raw: a marker without its box: $entry"
  }
  set sources [regexp -all -inline {\S+:\S*} [lindex [split $entry \n] 1]]
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set line [string map {\n " | "} $entry]
  if {[llength $sources] == 2 && [string match net:* [lindex $sources 1]]} {
    set net [$block findNet [string range [lindex $sources 1] 4 end]]
    if {$net ne "NULL" && [covered $box [net_metal $net $layer]]} {
      lappend inside $line
      continue
    }
  }
  lappend counted $line
}
set channel [open $::env(TRUNK_CHECK_REPORT) w]
puts $channel "Trunk wiring check on $::env(TRUNK_CHECK_ODB): check_drc over the whole block, no obstructions"
puts $channel "Counted markers: [llength $counted]"
foreach line $counted {
  puts $channel "  $line"
}
puts $channel "Markers of one net wholly inside its own metal on that layer (no gap; listed, not counted): [llength $inside]"
foreach line $inside {
  puts $channel "  $line"
}
puts $channel "markers: [llength $counted]"
close $channel
puts "Trunk wiring check: [llength $counted] markers, [llength $inside] more of one net inside its own metal"
