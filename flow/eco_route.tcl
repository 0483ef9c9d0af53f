set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/wire_splice.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# NETS TO ROUTE
set channel [open $::env(ECO_NETS)]
set routed {}
foreach name [read $channel] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $::env(ECO_DEF)"
  }
  dict set routed $name $net
}
close $channel

# CHANGED CELLS
# Footprints of the new, moved and resized cells, in tiles of 7.2 um.
set tile [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
set cells {}
set channel [open $::env(ECO_CELLS)]
foreach box [split [string trim [read $channel]] \n] {
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
    for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
      dict lappend cells $x,$y $box
    }
  }
}
close $channel

proc over_cell {layer x1 y1 x2 y2} {
  global cells tile
  if {[$layer getName] ni {Metal1 Via1 Metal2 Via2}} {
    return 0
  }
  for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
    for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
      if {![dict exists $cells $x,$y]} continue
      foreach box [dict get $cells $x,$y] {
        lassign $box cell_x1 cell_y1 cell_x2 cell_y2
        if {$x1 < $cell_x2 && $x2 > $cell_x1 && $y1 < $cell_y2 && $y2 > $cell_y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# HELD NETS
# Every other net becomes special, with its wiring copied shape for shape
# into special wires, so that the router keeps it as it stands and routes
# only around it. The path iterator skips patches, which are taken from the
# decoder instead. A data net whose Metal1 or Metal2 wiring lies over a
# changed cell is routed again instead, since it can block that cell's pins.
# Clock nets are held wherever they run.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$via getBottomLayer] $corners [lrange [$shape getViaXY] 0 1]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape getTechLayer] $corners]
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
    } elseif {$op == 8} {
      lassign [rect_deltas $wire $decoder] x1 y1 x2 y2
      set layer [$decoder getLayer]
      lappend shapes [list box $layer $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
  }
  return $shapes
}


set held 0
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  if {[$net getSigType] ne "CLOCK"} {
    set over 0
    foreach shape $shapes {
      if {[over_cell [lindex $shape 2] {*}[lindex $shape 3]]} {
        set over 1
        break
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      dict set routed [$net getName] $net
      incr released
      continue
    }
  }
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object layer corners origin
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object {*}$origin NONE
    } else {
      # The router reads a special wire as a path and extends it by half
      # its width at both ends, so the box is stored that much shorter: held
      # as the full box, every trunk segment stood 0.1 um long at each end,
      # and the route stage kept 5 markers against pin-access stubs that
      # check_drc finds clean in the database (run 22).
      lassign $corners x1 y1 x2 y2
      if {$x2 - $x1 >= $y2 - $y1} {
        set half [expr {($y2 - $y1) / 2}]
        odb::dbSBox_create $swire $layer [expr {$x1 + $half}] $y1 [expr {$x2 - $half}] $y2 NONE $odb::dbSBox_HORIZONTAL
      } else {
        set half [expr {($x2 - $x1) / 2}]
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $half}] $x2 [expr {$y2 - $half}] NONE $odb::dbSBox_VERTICAL
      }
    }
  }
  odb::dbWire_destroy $wire
}
puts "ECO route: [expr {[dict size $routed] - $released}] changed nets and $released nets over changed cells\
  to route, $held nets held"

# ROUTE
# A full route reads the guides of the global-route stage (ECO_GUIDES), so
# that it follows the route that the repair was timed on.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {[info exists ::env(ECO_GUIDES)]} {
  read_guides $::env(ECO_GUIDES)
} else {
  global_route -allow_congestion
}

# CELLS AWAY FROM THE ROUTE
# Pin access for every cell takes most of the router's time. Cells more
# than two global-route cells from every guide of the routed nets are taken
# out of this session, since the router does not go there.
# A full route (ECO_KEEP_CELLS) keeps every cell.
set removed 0
if {![info exists ::env(ECO_KEEP_CELLS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_size [expr {round(7.2 * $dbu)}]
  set margin 2
  set near {}
  dict for {name net} $routed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $cell_size - $margin}]} {$x <= [$box xMax] / $cell_size + $margin} {incr x} {
        for {set y [expr {[$box yMin] / $cell_size - $margin}]} {$y <= [$box yMax] / $cell_size + $margin} {incr y} {
          dict set near $x,$y 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set keep 0
    for {set x [expr {[$box xMin] / $cell_size}]} {!$keep && $x <= [$box xMax] / $cell_size} {incr x} {
      for {set y [expr {[$box yMin] / $cell_size}]} {$y <= [$box yMax] / $cell_size} {incr y} {
        if {[dict exists $near $x,$y]} {
          set keep 1
          break
        }
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "ECO route: $removed cells away from the route taken out, [llength [$block getInsts]] kept"

# OBSTRUCTIONS
# ECO_OBSTRUCTIONS lists boxes, one per line as a layer and four corners in
# database units, that the router must keep off. Each counts as a wire of
# minimum width for spacing, since a wide obstruction would demand the
# wide-metal spacing of its full size.
if {[info exists ::env(ECO_OBSTRUCTIONS)]} {
  set tech [[ord::get_db] getTech]
  set channel [open $::env(ECO_OBSTRUCTIONS)]
  set obstructions 0
  while {[gets $channel line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    set layer [$tech findLayer $layer]
    set obstruction [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    $obstruction setEffectiveWidth [$layer getWidth]
    incr obstructions
  }
  close $channel
  puts "ECO route: $obstructions obstructions"
}

# Markers that the router has not cleared by its tenth pass stay, and the
# stage routes the data nets in them again in a new session. A full route
# (ECO_ROUTE_ITERATIONS) runs as many passes as the first route.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]
detailed_route -output_drc $::env(ECO_DRC) -verbose 1 -droute_end_iter $iterations

# WIRES
set unrouted [write_wires $routed $::env(ECO_WIRES)]
if {[llength $unrouted]} {
  error "ECO route left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
