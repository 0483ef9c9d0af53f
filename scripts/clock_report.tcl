set failures {}
set lines {}
proc say {line} {
  global lines
  lappend lines $line
  puts $line
}

# The report stops here when the tree cannot be measured: its verdict and
# the reasons go to the log and the report file, and the session fails.
proc stop_report {} {
  global failures lines report_dir report_name
  say ""
  foreach failure $failures {
    say "FAIL: $failure"
  }
  if {![llength $failures]} {
    say "PASS"
  }
  if {[info exists report_dir]} {
    set channel [open $report_dir/$report_name.rpt w]
    puts $channel [join $lines \n]
    close $channel
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# CORNER
# One corner per session, and it must be one that the flow defines with its
# own libraries, so that a report is never taken at a corner that is not
# loaded.
set corner [expr {[info exists ::env(CORNERS)] ? [string trim $::env(CORNERS)] : ""}]
set report_name [file rootname [file tail $::env(CLOCK_REPORT_ODB)]]_clock_$corner
# The trunk scope judges a database on which only the trunk is routed: the
# trunk nets' wires, layers and extraction, with the leaf nets on placement
# estimates.
set scope [expr {[info exists ::env(CLOCK_REPORT_SCOPE)] ? $::env(CLOCK_REPORT_SCOPE) : "full"}]
if {$scope ni {full trunk}} {
  lappend failures "unknown scope '$scope'"
  stop_report
}
if {$scope eq "trunk"} {
  append report_name _trunk
}
if {[llength $corner] != 1} {
  lappend failures "the report takes exactly one corner, not '$corner'"
  stop_report
}
if {[catch {source $::env(FLOW_DIR)/setup.tcl} message]} {
  lappend failures "corner $corner cannot be loaded: $message"
  stop_report
}
if {$corner ni [dict keys $corner_libs] || [sta::find_scene $corner] eq "NULL"} {
  lappend failures "corner $corner is not one of the flow's corners ([dict keys $corner_libs])"
  stop_report
}
set database $::env(CLOCK_REPORT_ODB)
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set window {1.6 2.15}
set east_window {1.6 1.65}
set macro_lead_limit 0.35
set trunk_layers {Metal4 Metal5}
set min_width [[[[ord::get_db] getTech] findLayer Metal4] getWidth]
set trunk_width [expr {2 * $min_width}]
# Pin access is wiring that lies wholly within this many um of one of the
# net's pins, which is about one cell of the global router's grid.
set pin_reach 10.0
# The slow corner is extracted with the capacitance 12% above nominal and
# the fast corner 12% below, with resistance at nominal, as the sign-off
# and the flow's ECO read it.
set rc_scale [dict create slow 1.12 fast 0.88]

proc is_leaf {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"}]
}

# CLOCK NETWORK
# The network is traced from the core_clk port through every buffer and
# clock gate. A trunk net drives at least one buffer or gate; a leaf net
# drives only flops and macro clock pins.
set port_net [[$block findBTerm core_clk] getNet]
set pending [list $port_net]
set clock_nets {}
set trunk_nets {}
set leaf_pins {}
set below_gate [dict create $port_net -1]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend clock_nets $net
  set trunk 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_leaf $inst]} {
      lappend leaf_pins $load
    } elseif {[$inst getFirstOutput] eq "NULL"} {
      # Antenna diodes load the net and end it.
      continue
    } else {
      set trunk 1
      set next [[$inst getFirstOutput] getNet]
      lappend pending $next
      set levels [dict get $below_gate $net]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set below_gate $next 0
      } else {
        dict set below_gate $next [expr {$levels < 0 ? -1 : $levels + 1}]
      }
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}

# DAMAGED INPUTS
# CLOCK_REPORT_BREAK damages one trunk net of the loaded database before the
# checks, for the target that shows the report failing: wire removes its
# routing, pin moves its driver off the wires, and name gives it its
# driver's name, under which its parasitics cannot be read back.
if {[info exists ::env(CLOCK_REPORT_BREAK)] && $::env(CLOCK_REPORT_BREAK) ne ""} {
  set victim [lindex $trunk_nets 3]
  set driver [[$victim getFirstOutput] getInst]
  switch $::env(CLOCK_REPORT_BREAK) {
    wire {
      odb::dbWire_destroy [$victim getWire]
    }
    pin {
      # Clock cells are FIRM once the trunk stage has placed them.
      $driver setPlacementStatus PLACED
      lassign [$driver getLocation] x y
      $driver setLocation [expr {$x + round(20 * $dbu)}] $y
    }
    name {
      $victim rename [$driver getName]
    }
    default {
      error "unknown CLOCK_REPORT_BREAK $::env(CLOCK_REPORT_BREAK)"
    }
  }
  puts "Damaged for the test: $::env(CLOCK_REPORT_BREAK) on [$victim getName]"
}

say "Clock report for $database, $corner corner[expr {$scope eq "trunk" ? ", trunk nets only" : ""}]"
say "Tree nets: [llength $clock_nets], of which [llength $trunk_nets] trunk nets; sinks: [llength $leaf_pins]"

# CONNECTIVITY
# Either no tree net is routed, and the tree is timed on placement
# estimates, or every one is, and each must connect all of its pins through
# its wires and vias, layer by layer. An open tree is not timed.
set checked_nets [expr {$scope eq "trunk" ? $trunk_nets : $clock_nets}]
set unrouted {}
foreach net $checked_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set routed [expr {[llength $unrouted] == 0}]
set open_tree 0
if {[llength $unrouted] && [llength $unrouted] < [llength $checked_nets]} {
  lappend failures "[llength $unrouted] of [llength $checked_nets] tree nets have no wires: [lrange $unrouted 0 4]"
  set open_tree 1
}

# The metal shapes of a net's wire, as {layer xMin yMin xMax yMax via}. Both
# metal shapes of a via carry the via's number, which joins them.
proc wire_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set via_count 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_boxes [lmap via_box [$via getBoxes] {
        list [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
      }]
      set dx [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap via_box $via_boxes {lindex $via_box 1}]]}]
      set dy [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap via_box $via_boxes {lindex $via_box 2}]]}]
      incr via_count
      foreach via_box $via_boxes {
        lassign $via_box layer x0 y0 x1 y1
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {$x0 + $dx}] [expr {$y0 + $dy}] \
          [expr {$x1 + $dx}] [expr {$y1 + $dy}] $via_count]
      }
    }
  }
  return $shapes
}

proc find_root {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# The pins of a net that its wiring does not join to the pins of its
# largest connected part.
proc unreached_pins {net} {
  set items {}
  foreach shape [wire_shapes $net] {
    lappend items [concat $shape [list {}]]
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend items [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] {} [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {} [$bterm getName]]
      }
    }
  }
  set count [llength $items]
  set by_layer {}
  set first_of_via {}
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
    lassign [lindex $items $index] layer - - - - via
    dict lappend by_layer $layer $index
    if {$via eq ""} continue
    if {[dict exists $first_of_via $via]} {
      set parent([find_root $index]) [find_root [dict get $first_of_via $via]]
    } else {
      dict set first_of_via $via $index
    }
  }
  dict for {layer members} $by_layer {
    set order [lsort -integer -index 1 [lmap member $members {list $member [lindex $items $member 1]}]]
    set order [lmap entry $order {lindex $entry 0}]
    set length [llength $order]
    for {set a 0} {$a < $length} {incr a} {
      set first [lindex $order $a]
      lassign [lindex $items $first] - ax0 ay0 ax1 ay1
      for {set b [expr {$a + 1}]} {$b < $length} {incr b} {
        set second [lindex $order $b]
        lassign [lindex $items $second] - bx0 by0 bx1 by1
        if {$bx0 > $ax1} break
        if {$by0 <= $ay1 && $by1 >= $ay0} {
          set parent([find_root $first]) [find_root $second]
        }
      }
    }
  }
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $items $index 6]
    if {$pin ne ""} {
      dict set parts [find_root $index] $pin 1
    }
  }
  set largest {}
  foreach {part pins} $parts {
    if {[dict size $pins] > [dict size $largest]} {
      set largest $pins
    }
  }
  set unreached {}
  foreach {part pins} $parts {
    foreach pin [dict keys $pins] {
      if {![dict exists $largest $pin] && $pin ni $unreached} {
        lappend unreached $pin
      }
    }
  }
  return $unreached
}

set open_nets {}
if {$routed} {
  foreach net $checked_nets {
    set unreached [unreached_pins $net]
    if {[llength $unreached]} {
      lappend open_nets "[$net getName] (not reaching [lrange $unreached 0 2])"
    }
  }
  say "Open tree nets: [llength $open_nets]"
  if {[llength $open_nets]} {
    lappend failures "[llength $open_nets] tree nets are open: [lrange $open_nets 0 4]"
    set open_tree 1
  }
} elseif {!$open_tree} {
  say "The tree is not routed: timing on placement estimates, layers not checked"
  set scope full
  lappend failures "the tree nets are not routed, so their layers, widths and extraction cannot be checked"
}

# TRUNK SEGMENTS
# Every wire segment of every trunk net is listed in its own file. A segment
# on another layer than Metal4 or Metal5, or narrower than twice the minimum
# width, fails unless it is pin access.
proc within_pin_reach {net box reach} {
  global dbu
  set margin [expr {round($reach * $dbu)}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    if {[$box xMin] >= [$pin xMin] - $margin && [$box xMax] <= [$pin xMax] + $margin
        && [$box yMin] >= [$pin yMin] - $margin && [$box yMax] <= [$pin yMax] + $margin} {
      return 1
    }
  }
  return 0
}

if {$routed} {
  set segment_file $report_dir/$report_name.segments.txt
  set channel [open $segment_file w]
  puts $channel [format "%-48s %-8s %7s %9s  %-24s %s" net layer width length from-to class]
  set summary {}
  set bad 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk_nets {
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set box [$shape getBox]
        set layer [[$shape getTechLayer] getName]
        set width [expr {min([$box dx], [$box dy])}]
        set length [expr {double(max([$box dx], [$box dy])) / $dbu}]
        if {$layer in $trunk_layers && $width >= $trunk_width} {
          set class trunk
        } elseif {[within_pin_reach $net $box $pin_reach]} {
          set class "pin access"
        } else {
          set class VIOLATION
          incr bad
        }
        set key [list $layer [format %.2f [expr {double($width) / $dbu}]] $class]
        if {![dict exists $summary $key]} {
          dict set summary $key [list 0 0.0]
        }
        lassign [dict get $summary $key] segments total
        dict set summary $key [list [incr segments] [expr {$total + $length}]]
        puts $channel [format "%-48s %-8s %7.3f %9.2f  (%.2f %.2f)-(%.2f %.2f)  %s" [$net getName] $layer \
          [expr {double($width) / $dbu}] $length [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
          [expr {double([$box yMax]) / $dbu}] $class]
      }
    }
  }
  close $channel
  say ""
  say "Trunk wiring by layer and width, every segment in $segment_file:"
  say [format "  %-8s %7s  %-11s %9s %10s" layer width class segments um]
  foreach key [lsort [dict keys $summary]] {
    lassign $key layer width class
    lassign [dict get $summary $key] segments total
    say [format "  %-8s %7s  %-11s %9d %10.1f" $layer $width $class $segments $total]
  }
  say "Trunk segments off Metal4 and Metal5 or narrower than [format %.2f [expr {double($trunk_width) / $dbu}]] um beyond pin access: $bad"
  if {$bad} {
    lappend failures "$bad trunk segments lie off Metal4 and Metal5 or below [format %.2f [expr {double($trunk_width) / $dbu}]] um beyond pin access"
  }
}

if {$open_tree} {
  say ""
  say "Timing not measured on an open tree"
  stop_report
}

# PARASITICS
# Routed nets are extracted with the platform's rules and the SPEF is read
# back, scaled to the corner. Every tree net must then be annotated.
say ""
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set nominal $out_dir/$report_name.nominal.spef
  set scaled $out_dir/$report_name.spef
  write_spef $nominal
  set scale [dict get $rc_scale $corner]
  exec python3 $::env(FLOW_DIR)/scale_spef.py $nominal $scaled 1.0 $scale
  file delete $nominal
  # read_spef drops every estimate, so in the trunk scope the leaf nets'
  # estimates are written out and the trunk's extraction merged into them.
  if {$scope eq "trunk"} {
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement -spef_file $out_dir/$report_name.estimate.spef
    set estimate $out_dir/$report_name.estimate_$corner.spef
    if {![file exists $estimate]} {
      set estimate $out_dir/$report_name.estimate.spef
    }
    set channel [open $out_dir/$report_name.trunk_nets w]
    puts $channel [join [lmap net $trunk_nets {$net getName}] \n]
    close $channel
    exec python3 $::env(FLOW_DIR)/merge_spef.py --only $out_dir/$report_name.trunk_nets $estimate $scaled $scaled.merged
    file rename -force $scaled.merged $scaled
    file delete $estimate
  }
  utl::teeStringBegin
  read_spef -corner $corner $scaled
  set spef_log [utl::teeStringEnd]
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set missing {}
  foreach net $checked_nets {
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [$driver getName]}]
    if {[dict exists $unannotated $driver_name]} {
      lappend missing [$net getName]
    }
  }
  set spef_misses [regexp -all {STA-1652} $spef_log]
  say [format "Parasitics: extracted, C x%.2f and R x1.00; tree nets unannotated: %d; SPEF names not found: %d" \
    $scale [llength $missing] $spef_misses]
  if {[llength $missing] || $spef_misses} {
    lappend failures "the parasitics of [llength $missing] tree nets were not read back ($spef_misses SPEF names not found): [lrange $missing 0 4]"
    say "Timing not measured without the tree's parasitics"
    stop_report
  }
  set parasitics [expr {$scope eq "trunk" ? "the trunk extracted and the leaf nets on placement estimates" : "extracted"}]
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# ARRIVALS
# Every sink must have a finite late and early arrival of core_clk.
set flops {}
set macros {}
set unread {}
foreach pin $leaf_pins {
  set name [$pin getName]
  set late [get_property [get_pins $name] arrival_max_rise]
  set early [get_property [get_pins $name] arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unread $name
    continue
  }
  set record [list $name $late $early [dict get $below_gate [$pin getNet]]]
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend macros $record
  } else {
    lappend flops $record
  }
}
if {[llength $unread]} {
  lappend failures "no clock arrival at [llength $unread] sinks: [lrange $unread 0 4]"
  say "Timing not measured: [llength $unread] sinks have no arrival"
  stop_report
}
if {![llength $macros] || ![llength $flops]} {
  lappend failures "the tree reaches [llength $flops] flops and [llength $macros] macro clock pins"
  stop_report
}

proc values {records index} {
  return [lmap record $records {lindex $record $index}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc span {values} {
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set sinks [concat $flops $macros]
set late_values [values $sinks 1]
set latest [tcl::mathfunc::max {*}$late_values]
set earliest [tcl::mathfunc::min {*}$late_values]
set skew [expr {$latest - $earliest}]
set flop_mean [mean [values $flops 1]]
set macro_late [values $macros 1]

say "Timing with $parasitics"
say "Sinks: [llength $flops] flops and [llength $macros] macro clock pins"
say [format "Insertion delay (late): earliest %.3f ns, mean %.3f ns, latest %.3f ns; skew %.3f ns" \
  $earliest [mean $late_values] $latest $skew]
say "Insertion delay (early): [span [values $sinks 2]]"
say [format "Macro clock pins: %s, leading the flop mean (%.3f ns) by %.3f to %.3f ns" [span $macro_late] $flop_mean \
  [expr {$flop_mean - [tcl::mathfunc::max {*}$macro_late]}] [expr {$flop_mean - [tcl::mathfunc::min {*}$macro_late]}]]
if {$latest > $insertion_limit} {
  lappend failures [format "latest insertion delay %.3f ns is over %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}

# Flops by their place in the tree: the east output registers, free-running
# flops, and gated flops by the buffer levels between the gate and the flop.
set groups {}
foreach flop $flops {
  lassign $flop name late early levels
  if {[regexp {^chk_(req_(valid|addr|tag)|inv_ready)} $name]} {
    set group "east output registers"
  } elseif {$levels < 0} {
    set group "free-running flops"
  } else {
    set group "gated flops, $levels buffer levels below the gate"
  }
  dict lappend groups $group $late
}
say "Flops by place in the tree (late):"
foreach group [lsort [dict keys $groups]] {
  set group_values [dict get $groups $group]
  say [format "  %-44s %5d  %s, mean %.3f ns" $group [llength $group_values] [span $group_values] [mean $group_values]]
}
if {$corner eq "slow"} {
  lassign $window low high
  set outside 0
  foreach value $late_values {
    if {$value < $low || $value > $high} {
      incr outside
    }
  }
  say [format "Planned window at the slow corner, %.2f to %.2f ns: %d sinks outside" $low $high $outside]
  if {[dict exists $groups "east output registers"]} {
    say [format "East output registers against their planned %.2f to %.2f ns: %s" {*}$east_window \
      [span [dict get $groups "east output registers"]]]
  }
  say [format "Macro lead planned at most %.2f ns" $macro_lead_limit]
}

say ""
say "Latest sinks:"
foreach sink [lrange [lsort -real -decreasing -index 1 $sinks] 0 4] {
  say [format "  %-60s %.3f ns" [lindex $sink 0] [lindex $sink 1]]
}
say "Arrival histogram (late, 0.05 ns bins):"
set histogram {}
foreach value $late_values {
  dict incr histogram [format %.2f [expr {floor($value * 20) / 20}]]
}
foreach bin [lsort -real [dict keys $histogram]] {
  say [format "  %5.2f ns %6d" $bin [dict get $histogram $bin]]
}

stop_report
