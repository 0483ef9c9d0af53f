# ISLAND DIODES ON ROUTED NETS
# A diode protects a gate only through metal that joins them while the
# layer over the limit is etched. repair_antennas places its diode beside
# the gate, and where the rows there are full the legalizer takes it tens
# of um away, where the router joins it over a higher layer: in run 23's
# route stage two input nets (req_addr[12] and [13], 110 um of Metal3 from
# the port to a hold gate in the packed west column) stayed over the
# Metal3 ratio through three rounds. island_diode puts a diode on a free
# site under a wire of the pin's own island on the layer over the limit
# and writes the via stack that joins them, clear of every other net's
# Metal2 and Metal3 by 0.25 um. Nothing is routed again.

proc island_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# A net's wire shapes and vias up to a routing level, as {low high xMin
# yMin xMax yMax}.
proc island_wire_items {net top} {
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
      if {$high <= $top} {
        lappend items [list $low $high [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $items
}

proc island_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# The wires on the given level of the island joined to the pin through
# shapes up to that level.
proc island_wires {net iterm level} {
  set items [island_wire_items $net $level]
  set pin [$iterm getBBox]
  set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  set reached {}
  set queue {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    if {[lindex $items $i 0] == 1 && [island_touch [lrange [lindex $items $i] 2 5] $pin_box]} {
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
      if {[island_touch $box [lrange [lindex $items $j] 2 5]]} {
        dict set reached $j 1
        lappend queue $j
      }
    }
  }
  set wires {}
  foreach i [dict keys $reached] {
    lassign [lindex $items $i] low high
    if {$low == $level && $high == $level} {
      lappend wires [lrange [lindex $items $i] 2 5]
    }
  }
  return $wires
}

# Metal2 and Metal3 of every net but power, in bins of 5 um, within the
# region.
proc island_metal_index {block region} {
  lassign $region rx1 ry1 rx2 ry2
  set index {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      # Power and ground: the rails' via stacks to the straps reach
      # Metal2 and Metal3. A via counts by its whole box on each layer
      # that it joins.
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMax] < $rx1 || [$sbox xMin] > $rx2 || [$sbox yMax] < $ry1 || [$sbox yMin] > $ry2} continue
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$sbox getTechLayer] getName]]
          }
          foreach layer $layers {
            if {$layer in {Metal2 Metal3}} {
              island_index_add index $layer [$net getName] $box
            }
          }
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    set name [$net getName]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [$shape getBox]
        if {[$box xMax] < $rx1 || [$box xMin] > $rx2 || [$box yMax] < $ry1 || [$box yMin] > $ry2} continue
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {Metal2 Metal3}} {
            island_index_add index $layer $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
            island_index_add index $layer $name [list [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
              [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
          }
        }
      }
    }
  }
  return $index
}

proc island_index_add {index_name layer name box} {
  upvar $index_name index
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
    for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
      dict lappend index $layer,$bx,$by [list $name {*}$box]
    }
  }
}

proc island_conflict {index layer name box} {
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

# A diode for a pin whose island is over the ratio on Metal2 or Metal3.
# The diode's pin is reached by Via1 at (0.68, 2.38) um in its own frame
# (1.40 um above a mirrored row). Metal2: a Via1 straight onto an upright
# Metal2 wire that crosses that point. Metal3: 0.6 to 2.2 um of Metal2 up
# or down to a Metal3 wire that crosses the cell, 0.8 um or more from
# either rail, and a Via2 onto it. Returns {diode cost} or "".
proc island_diode {block net iterm name level_name reach} {
  set tech [[ord::get_db] getTech]
  set level [island_level $level_name]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set pin [$iterm getBBox]
  set gate_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set gate_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set wires [island_wires $net $iterm $level]
  if {![llength $wires]} {
    return ""
  }
  set region {}
  foreach wire $wires {
    lassign $wire x1 y1 x2 y2
    set region [expr {[llength $region] ? [list [expr {min([lindex $region 0], $x1)}] [expr {min([lindex $region 1], $y1)}] \
      [expr {max([lindex $region 2], $x2)}] [expr {max([lindex $region 3], $y2)}]] : $wire}]
  }
  lassign $region rx1 ry1 rx2 ry2
  set margin [expr {$reach + 10000}]
  set region [list [expr {$rx1 - 10000}] [expr {$ry1 - $margin}] [expr {$rx2 + 10000}] [expr {$ry2 + $margin}]]
  set index [island_metal_index $block $region]
  # Cells and macros in the region, by row bottom.
  set taken {}
  set keep_out {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < [lindex $region 0] || [$box xMin] > [lindex $region 2] || [$box yMax] < [lindex $region 1] - 4000 || [$box yMin] > [lindex $region 3]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set orient [$row getOrient]
    set site [[$row getSite] getWidth]
    if {$orient ni {R0 MX}} continue
    if {$row_y + 3780 < $ry1 - $reach || $row_y > $ry2 + $reach} continue
    set yp [expr {$row_y + ($orient eq "R0" ? 2380 : 1400)}]
    foreach wire $wires {
      lassign $wire x1 y1 x2 y2
      if {$level_name eq "Metal2"} {
        if {$y2 - $y1 < $x2 - $x1 || $yp - 145 < $y1 || $yp + 145 > $y2} continue
        set xw [expr {($x1 + $x2) / 2}]
        # Via1 at xw, with its Metal1 landing inside the pin, lies 0.525
        # to 0.835 um into the cell.
        set lo [expr {$xw - 835}]
        set hi [expr {$xw - 525}]
        set yw $yp
      } else {
        if {$x2 - $x1 < $y2 - $y1} continue
        set yw [expr {($y1 + $y2) / 2}]
        if {abs($yw - $yp) > $reach} continue
        # Via2 at x0 + 0.68 must land 0.145 um inside the wire's ends.
        set lo [expr {$x1 + 145 - 680}]
        set hi [expr {$x2 - 145 - 680}]
      }
      set first [expr {[$row_box xMin] + max(0, ($lo - [$row_box xMin] + $site - 1) / $site) * $site}]
      for {set x0 $first} {$x0 <= $hi} {incr x0 $site} {
        if {$x0 + $width > [$row_box xMax]} break
        set xp [expr {$level_name eq "Metal2" ? $xw : $x0 + 680}]
        set free 1
        if {[dict exists $taken $row_y]} {
          foreach range [dict get $taken $row_y] {
            lassign $range cx1 cx2
            if {$cx1 < $x0 + $width && $x0 < $cx2} {
              set free 0
              break
            }
          }
        }
        foreach box $keep_out {
          if {[island_touch $box [list [expr {$x0 + 1}] [expr {$row_y + 1}] [expr {$x0 + $width - 1}] [expr {$row_y + 3779}]]]} {
            set free 0
            break
          }
        }
        if {!$free} {
          incr ::island_rejected(taken)
          continue
        }
        # Only the Metal3 case adds metal outside the net's own wires: the
        # Metal2 run from the diode's pin to the Metal3 wire, at least
        # 0.6 um long for Metal2's minimum area. The via landings lie
        # within the wire that they join.
        lassign [island_run $yp $yw $row_y] ys1 ys2
        set run [list [expr {$xp - 105}] [expr {$ys1 - 145}] [expr {$xp + 105}] [expr {$ys2 + 145}]]
        if {$level_name eq "Metal3" && [island_conflict $index Metal2 [$net getName] $run]} {
          incr ::island_rejected(conflict)
          continue
        }
        set over_macro 0
        foreach box $keep_out {
          if {[island_touch $box $run]} {
            set over_macro 1
          }
        }
        if {$over_macro} {
          incr ::island_rejected(macro)
          continue
        }
        set cost [expr {abs($xp - $gate_x) + abs($yw - $gate_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $row_y $orient $xp $yp $yw $ys1 $ys2]
        }
      }
    }
  }
  if {![llength $best]} {
    return ""
  }
  lassign $best cost x0 y0 orient xp yp yw ys1 ys2
  set diode [odb::dbInst_create $block $master ${name}_diode]
  if {$diode eq "NULL"} {
    error "a cell named ${name}_diode is already in the block"
  }
  $diode setOrient $orient
  $diode setLocation $x0 $y0
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer Metal1] ROUTED
  $encoder addPoint $xp $yp
  $encoder addTechVia [$tech findVia Via1_XY]
  if {$level_name eq "Metal3"} {
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $xp $ys1
    $encoder addPoint $xp $ys2
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $xp $yw
    $encoder addTechVia [$tech findVia Via2_YX]
  }
  $encoder end
  return [list $diode [expr {double($cost) / 1000}]]
}

# The Metal2 run that joins the diode's Via1 at yp to a Via2 at yw: it
# spans both and is at least 0.6 um long, within 0.8 um of neither rail.
proc island_run {yp yw row_y} {
  set ys1 [expr {min($yp, $yw)}]
  set ys2 [expr {max($yp, $yw)}]
  if {$ys2 - $ys1 < 600} {
    # Lengthened towards the cell's middle, away from its rails.
    if {$yp < $row_y + 1890} {
      set ys2 [expr {$ys1 + 600}]
    } else {
      set ys1 [expr {$ys2 - 600}]
    }
  }
  return [list $ys1 $ys2]
}

# Pins over the ratio in a check_antennas report, as {net inst pin layer}
# with the lowest layer over it. A line that can't be read stops the stage.
proc island_violations {path} {
  set found {}
  set net ""
  set layer ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {ratio:} $line]} {
      if {[string match *VIOLATED* $line]} {
        set key [list $net $inst $pin]
        if {![dict exists $found $key]} {
          dict set found $key $layer
        }
      }
      continue
    }
    if {[string trim $line] ne ""} {
      error "antenna report $path: a line that the stage can't read: $line"
    }
  }
  close $channel
  return $found
}

# Boxes that close, for each net, the span from its ports and drivers to
# its pins over the ratio, 5 um wider on each side, except windows of 2 um
# around every pin of every net routed with it, as {x1 y1 x2 y2}: each span
# is cut on every window edge and each piece outside every window is kept.
# The nets' diodes lie mostly outside the spans and route as before.
# lifted: net name -> {net {names of the pins over the ratio}}
proc lift_obstructions {lifted} {
  set windows {}
  set spans {}
  dict for {name item} $lifted {
    lassign $item net gates
    set ends {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend windows [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
      if {[$iterm isOutputSignal] || [lsearch -exact $gates [$iterm getName]] >= 0} {
        lappend ends $pin
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend windows [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
      lappend ends $pin
    }
    set span [lindex $ends 0]
    foreach pin $ends {
      lassign $pin x1 y1 x2 y2
      set span [list [expr {min([lindex $span 0], $x1)}] [expr {min([lindex $span 1], $y1)}] \
        [expr {max([lindex $span 2], $x2)}] [expr {max([lindex $span 3], $y2)}]]
    }
    set die [[ord::get_db_block] getDieArea]
    lassign $span sx1 sy1 sx2 sy2
    lappend spans [list [expr {max([$die xMin], $sx1 - 5000)}] [expr {max([$die yMin], $sy1 - 5000)}] \
      [expr {min([$die xMax], $sx2 + 5000)}] [expr {min([$die yMax], $sy2 + 5000)}]]
  }
  set boxes {}
  foreach span $spans {
    lassign $span sx1 sy1 sx2 sy2
    set xs [list $sx1 $sx2]
    set ys [list $sy1 $sy2]
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      foreach x [list $wx1 $wx2] {
        if {$x > $sx1 && $x < $sx2} {
          lappend xs $x
        }
      }
      foreach y [list $wy1 $wy2] {
        if {$y > $sy1 && $y < $sy2} {
          lappend ys $y
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs $i+1]
        set y1 [lindex $ys $j]
        set y2 [lindex $ys $j+1]
        set cx [expr {($x1 + $x2) / 2}]
        set cy [expr {($y1 + $y2) / 2}]
        set open 0
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2
          if {$cx > $wx1 && $cx < $wx2 && $cy > $wy1 && $cy < $wy2} {
            set open 1
            break
          }
        }
        if {!$open} {
          lappend boxes [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  return $boxes
}
