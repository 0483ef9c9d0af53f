source $::env(FLOW_DIR)/setup.tcl
load_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MAPPER BUFFERS
# No clock tree exists yet, so every buffer in the netlist is the mapper's.
remove_buffers

# CORE SIZE
# The outline was fixed at RTL freeze, when the logic at synthesis (buffers
# and ties aside) and the eight macros filled 52% of a 3:2 core. Later RTL
# changes move the utilization, never the outline.
set logic_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![is_buffer_or_tie $master]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 macros, found [llength $macros]"
}

set site_width 0.48
set row_height 3.78
set core_width 2106.24
set core_height 1402.38

# The margin holds the supply ring: 4 um offset, two 5 um rings and their
# 2 um spacing, and at least 4 um to the die edge. It is a whole number of
# sites across and of rows up.
set margin_x 20.16
set margin_y 22.68
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um, logic %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $core_width $core_height $logic_area $macro_area \
  [expr {100 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# The cells' pins sit on a 0.48 x 0.42 um grid, which the platform's tracks
# miss on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_signal_layers

# MACROS
# Four pairs, one per 32-bit slice: staging macro k faces check-line macro k
# across an 80 um channel, and every pin edge faces its channel. Slices 0 and
# 1 form the north row, 2 and 3 the south row, with even slices to the west.
# Each row leaves a 60 um gap in its middle, and the strips beside the rows
# split the spare width 330 to 250, west to east.
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel 80.0
set gap 60.0
set row_width [expr {2 * $macro_width + $gap}]
set west_strip [expr {round(($core_width - $row_width) * 330.0 / 580.0 / $site_width) * $site_width}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_left [expr {$core_left + $west_strip}]
set gap_centre [expr {$row_left + $macro_width + $gap / 2}]

proc place_macro_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> slice] || $slice > 3} {
    error "no slice index in macro $name"
  }
  if {[string match *staging* $name]} {
    set role staging
  } elseif {[string match *check_line* $name]} {
    set role check_line
  } else {
    error "macro $name belongs to neither buffer"
  }
  if {[dict exists $placed $role,$slice]} {
    error "two macros for $role slice $slice"
  }
  dict set placed $role,$slice $name

  set x [expr {$row_left + ($slice % 2) * ($macro_width + $gap)}]
  if {$slice < 2} {
    if {$role eq "staging"} {
      place_macro_at $inst $x [expr {$core_top - $macro_height}] R0
    } else {
      place_macro_at $inst $x [expr {$core_top - 2 * $macro_height - $channel}] MX
    }
  } else {
    if {$role eq "staging"} {
      place_macro_at $inst $x $core_bottom MX
    } else {
      place_macro_at $inst $x [expr {$core_bottom + $macro_height + $channel}] R0
    }
  }
  puts [format "%-48s %-4s %.3f %.3f" $name [$inst getOrient] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

# Every macro must lie inside the core and clear of the others.
set core_box [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# KEEP-OUTS
# Rows stop 10 um short of every macro, which keeps cells clear of the macro
# edge and leaves 60 um of rows in each channel.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Signal pins sit on Metal3 on the east and west edges and on Metal2 on the
# south edge. Each interface gets its own stretch of edge. The north edge is
# covered by macros.
proc ports {patterns {first {}} {last {}}} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$first ne {}} {
      if {![regexp {\[(\d+)\]$} $name -> bit] || $bit < $first || $bit > $last} continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set north_channel [expr {$core_top - $macro_height - $channel / 2}]
set south_channel [expr {$core_bottom + $macro_height + $channel / 2}]
set core_middle [expr {$core_bottom + $core_height / 2}]
proc span {centre half} {
  return "[expr {$centre - $half}]-[expr {$centre + $half}]"
}

set_io_pin_constraint -group -order -region left:[span $north_channel 150] \
  -pin_names [ports req_*]
set_io_pin_constraint -group -order -region left:[span $core_middle 260] \
  -pin_names [ports axi_r*]

set_io_pin_constraint -group -order -region right:[span $north_channel 150] \
  -pin_names [ports phy_data* 0 63]
set_io_pin_constraint -group -order -region right:[span $south_channel 150] \
  -pin_names [ports phy_data* 64 127]
set_io_pin_constraint -group -order -region right:[span $core_middle 250] \
  -pin_names [ports {phy_valid phy_tag* chk_*}]

set south_west_end [expr {$core_left + $west_strip - $halo}]
set_io_pin_constraint -group -order \
  -region bottom:[expr {$core_left + 10}]-$south_west_end \
  -pin_names [concat [ports csr_*] [ports {lite_clk_en lite_rst_n}] [ports {scan_* test_mode}]]

# The clock enters in the middle of the south row's gap, where its trunk runs
# north; the core reset sits beside it.
place_pin -pin_name core_clk -layer Metal2 -location [list $gap_centre 0] \
  -pin_size {0.2 0.8} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal2 -location [list [expr {$gap_centre - 10}] 0] \
  -pin_size {0.2 0.8} -force_to_die_boundary

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# TIE CELLS
group_tie_cells 8 40.0 0

save_stage 2_1_floorplan
