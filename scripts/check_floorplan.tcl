# PLAN
# The outline is fixed since RTL freeze; the utilization follows the RTL.
set fixed_core {2106.24 1402.38}
set fixed_die {2146.56 1447.74}
set channel 80.0
set row_gap 60.0
set keep_out 10.0
set top_signal_layer Metal5
set pin_layers {Metal2 Metal3}

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/iecc_checker"}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out_dir/3_place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$out_dir/synth.v"}]

read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]

# OUTLINE AND UTILIZATION
# The logic is counted as synthesized, buffers and tie cells aside, so that
# scan, repair and the later tree do not move the figure.
set channel_handle [open $netlist]
set text [read $channel_handle]
close $channel_handle
set logic_area 0.0
set logic_cells 0
foreach {match master_name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\S+\s*\($} $text] {
  if {[regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} $master_name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    result utilization 0 "no master $master_name"
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set measured [expr {($logic_area + $macro_area) / ($core_width * $core_height)}]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
result outline [expr {[near $core_width [lindex $fixed_core 0]] && [near $core_height [lindex $fixed_core 1]]
                      && [near $die_width [lindex $fixed_die 0]] && [near $die_height [lindex $fixed_die 1]]}] \
  [format "core %.2f x %.2f um, die %.2f x %.2f um (%.4f mm2)" $core_width $core_height \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
result utilization [expr {$logic_cells > 0 && $measured > 0.0 && $measured < 1.0}] \
  [format "%.2f%% (%d cells, %.0f um2 at synthesis, %.0f um2 of macros)" \
    [expr {100 * $measured}] $logic_cells $logic_area $macro_area]

# MACROS
# Staging macro k faces check-line macro k across the channel. Slices 0 and 1
# form the north row, flush with the core top, and 2 and 3 the south row,
# flush with the core bottom; even slices are west. Each macro's pins must lie
# on the edge that faces its partner.
set macro_by_role {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {(\d+)\D*$} $name -> slice] && [string match *staging* $name]} {
    dict set macro_by_role staging,$slice $inst
  } elseif {[regexp {(\d+)\D*$} $name -> slice] && [string match *check_line* $name]} {
    dict set macro_by_role check_line,$slice $inst
  }
}
result macro_count [expr {[llength $macros] == 8 && [dict size $macro_by_role] == 8}] \
  "[llength $macros] macros, [dict size $macro_by_role] named by buffer and slice"

proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {[$pin yMin] < $middle ? "low" : "high"}]
}

foreach slice {0 1 2 3} {
  if {![dict exists $macro_by_role staging,$slice] || ![dict exists $macro_by_role check_line,$slice]} {
    result macro_pair_$slice 0 "missing"
    continue
  }
  set staging [dict get $macro_by_role staging,$slice]
  set check [dict get $macro_by_role check_line,$slice]
  set staging_box [$staging getBBox]
  set check_box [$check getBBox]
  set north [expr {$slice < 2}]
  set problems {}
  if {[$staging getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "staging not fixed"
  }
  if {$north} {
    set expected {R0 MX}
    if {![near [microns [$staging_box yMax]] $core_top]} { lappend problems "staging not on the core top" }
    set opening [microns [expr {[$staging_box yMin] - [$check_box yMax]}]]
    set facing [expr {[pin_side $staging] eq "low" && [pin_side $check] eq "high"}]
  } else {
    set expected {MX R0}
    if {![near [microns [$staging_box yMin]] $core_bottom]} { lappend problems "staging not on the core bottom" }
    set opening [microns [expr {[$check_box yMin] - [$staging_box yMax]}]]
    set facing [expr {[pin_side $staging] eq "high" && [pin_side $check] eq "low"}]
  }
  if {[list [$staging getOrient] [$check getOrient]] ne $expected} {
    lappend problems "orientations [$staging getOrient]/[$check getOrient], planned [join $expected /]"
  }
  if {![near $opening $channel]} { lappend problems [format "channel %.3f um" $opening] }
  if {!$facing} { lappend problems "pin edges do not face the channel" }
  if {[$staging_box xMin] != [$check_box xMin]} { lappend problems "pair not aligned" }
  result macro_pair_$slice [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {, }] : [format "%s/%s at x %.3f, channel %.1f um" \
      [$staging getOrient] [$check getOrient] [microns [$staging_box xMin]] $opening]}]
}

foreach {west east} {0 1 2 3} {
  if {![dict exists $macro_by_role staging,$west] || ![dict exists $macro_by_role staging,$east]} continue
  set west_box [[dict get $macro_by_role staging,$west] getBBox]
  set east_box [[dict get $macro_by_role staging,$east] getBBox]
  set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  set row_middle [microns [expr {([$west_box xMin] + [$east_box xMax]) / 2}]]
  set gap_middle [microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
  result row_gap_$west$east [expr {[near $gap $row_gap] && [near $row_middle $gap_middle]}] \
    [format "gap %.3f um between x %.3f and %.3f" $gap [microns [$west_box xMax]] [microns [$east_box xMin]]]
  dict set gaps $west [list [microns [$west_box xMax]] [microns [$east_box xMin]]]
}

# KEEP-OUTS
# No row and no placed cell may come within the keep-out of a macro.
set keep_out_dbu [expr {round($keep_out * $dbu)}]
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep_out_dbu + 1}]
  set y0 [expr {[$box yMin] - $keep_out_dbu + 1}]
  set x1 [expr {[$box xMax] + $keep_out_dbu - 1}]
  set y1 [expr {[$box yMax] + $keep_out_dbu - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
      lappend intrusions "[$other getName] at [$inst getName]"
    }
  }
}
result keep_outs [expr {![llength $intrusions]}] \
  [expr {[llength $intrusions] ? "[llength $intrusions] intrusions: [join [lrange $intrusions 0 4] {; }]" : "$keep_out um clear around every macro"}]

# PINS
# Request pins on the north part of the west edge and the R channel across its
# middle; PHY and check ports east; control, clock, resets and scan south,
# with the clock in the south row's gap.
set pin_plan {
  req_*        west  north
  axi_r*       west  middle
  phy_*        east  any
  chk_*        east  any
  csr_*        south any
  scan_*       south any
  test_mode    south any
  lite_clk_en  south any
  core_rst_n   south any
  lite_rst_n   south any
  core_clk     south gap
}
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set die_middle [expr {($die_bottom + $die_top) / 2}]
set die_height [expr {$die_top - $die_bottom}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule {}
  foreach {pattern side part} $pin_plan {
    if {[string match $pattern $name]} {
      set rule [list $side $part]
      break
    }
  }
  if {$rule eq {}} {
    lappend misplaced "$name has no planned side"
    continue
  }
  lassign $rule side part
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name not placed"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set found [expr {[$shape xMin] == $die_left ? "west" : [$shape xMax] == $die_right ? "east" :
                   [$shape yMin] == $die_bottom ? "south" : [$shape yMax] == $die_top ? "north" : "inside"}]
  incr counted
  if {$found ne $side} {
    lappend misplaced "$name on $found, planned $side"
  } elseif {$layer ni $pin_layers} {
    lappend misplaced "$name on $layer"
  } elseif {$part eq "north" && $y <= $die_middle} {
    lappend misplaced "$name below the middle of the west edge"
  } elseif {$part eq "middle" && abs($y - $die_middle) > 0.25 * $die_height} {
    lappend misplaced "$name outside the middle half of the west edge"
  } elseif {$part eq "gap"} {
    lassign [dict get $gaps 2] gap_west gap_east
    if {[microns $x] <= $gap_west || [microns $x] >= $gap_east} {
      lappend misplaced "$name outside the south row gap"
    }
  }
}
result pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [join [lrange $misplaced 0 4] {; }]" : "$counted pins on their planned edges"}]

# SCAN
set plain {}
set scan 0
set stitched 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master_name]} {
    incr scan
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dlh|dll)} $master_name]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan flops, [llength $plain] other storage cells [lrange $plain 0 2]"

# SCAN CHAINS
# Each chain is walked from scan_in[i] through SCD and Q, across repair
# buffers, to the test_mode gate that drives scan_out[i]. Before stitching
# the chains are reported as not checked.
proc next_scan_load {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_sdf} $master_name] && $pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[regexp {^sg13g2_and2} $master_name] && [port_behind [output_net $inst]] ne ""} {
      return [list gate $inst]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
      lappend buffers $inst
    }
  }

  # A hop may pass repair buffers, which also sit on functional nets, so
  # only a buffer whose output leads on to the chain is taken.
  if {$depth < 6} {
    foreach inst $buffers {
      set step [next_scan_load [output_net $inst] [expr {$depth + 1}]]
      if {[llength $step]} {
        return $step
      }
    }
  }
  return {}
}

# The output port that a net drives, directly or through port buffers.
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      set name [port_behind [output_net $inst]]
      if {$name ne ""} {
        return $name
      }
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

if {$stitched == 0} {
  puts "NOT CHECKED chains: no scan input is connected; chains are stitched after placement"
} else {
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set ending ""
    while {$net ne "NULL"} {
      set step [next_scan_load $net]
      if {![llength $step]} break
      lassign $step kind inst
      if {$kind eq "gate"} {
        set ending [port_behind [output_net $inst]]
        break
      }
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    incr chained $length
    result chain_$chain [expr {$ending eq "scan_out\[$chain\]"}] "$length flops from scan_in\[$chain\] to [expr {$ending eq "" ? "no port" : $ending}]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result chains [expr {$chained == $scan && $spread <= 1}] \
    "$chained of $scan scan flops on 8 chains, lengths $lengths"
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op in {4 5} && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
set max_level [$block getMaxRoutingLayer]
result routing_layers [expr {$max_level == $top_level && $high_wires == 0}] \
  "top signal layer [[$tech findRoutingLayer $max_level] getName], $high_wires wire shapes above $top_signal_layer"

if {$failures} {
  error "$failures floorplan checks failed on $odb_file"
}
puts "Floorplan checks passed on $odb_file"
