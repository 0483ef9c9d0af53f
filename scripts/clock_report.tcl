source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNERS)
set database $::env(CLOCK_REPORT_ODB)
set report_name [file rootname [file tail $database]]_clock_$corner
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set mean_budget 2.1
set latest_budget 2.2
set trunk_layers {Metal4 Metal5}
set min_width [[[[ord::get_db] getTech] findLayer Metal4] getWidth]
set trunk_width [expr {2 * $min_width}]
# A segment counts as pin access where it lies within this many um of one of
# the net's pins.
set pin_reach 5.0

set failures {}
set lines {}
proc say {line} {
  global lines
  lappend lines $line
  puts $line
}

proc is_leaf {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"}]
}

# CLOCK NETWORK
# The network is traced from the core_clk port through every buffer and
# clock gate. A trunk net drives at least one buffer or gate; a leaf net
# drives only flops and macro clock pins.
set port_net [[$block findBTerm core_clk] getNet]
set pending [list $port_net]
set trunk_nets {}
set leaf_pins {}
while {[llength $pending]} {
  set pending [lassign $pending net]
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
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}

# TRUNK SEGMENTS
# Every wire segment of every trunk net is listed in its own file. A segment
# on another layer than Metal4 or Metal5, or narrower than twice the minimum
# width, fails unless it is pin access.
set routed 1
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    set routed 0
  }
}

proc near_pin {net box reach} {
  global dbu
  set margin [expr {round($reach * $dbu)}]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach pin $boxes {
    if {[$box xMin] <= [$pin xMax] + $margin && [$box xMax] >= [$pin xMin] - $margin
        && [$box yMin] <= [$pin yMax] + $margin && [$box yMax] >= [$pin yMin] - $margin} {
      return 1
    }
  }
  return 0
}

say "Clock report for $database, $corner corner"
say "Trunk nets: [llength $trunk_nets], sinks: [llength $leaf_pins]"
say ""
if {!$routed} {
  lappend failures "the trunk nets are not routed, so their layers and widths cannot be checked"
} else {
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
        } elseif {[near_pin $net $box $pin_reach]} {
          set class "pin access"
        } else {
          set class VIOLATION
          incr bad
        }
        set key [list $layer [format %.2f [expr {double($width) / $dbu}]] $class]
        if {![dict exists $summary $key]} {
          dict set summary $key 0.0
        }
        dict set summary $key [expr {[dict get $summary $key] + $length}]
        puts $channel [format "%-48s %-8s %7.3f %9.2f  (%.2f %.2f)-(%.2f %.2f)  %s" [$net getName] $layer \
          [expr {double($width) / $dbu}] $length [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
          [expr {double([$box yMax]) / $dbu}] $class]
      }
    }
  }
  close $channel
  say "Trunk wiring by layer and width (um of wire), every segment in $segment_file:"
  say [format "  %-8s %7s  %-11s %10s" layer width class length]
  foreach key [lsort [dict keys $summary]] {
    lassign $key layer width class
    say [format "  %-8s %7s  %-11s %10.1f" $layer $width $class [dict get $summary $key]]
  }
  if {$bad} {
    lappend failures "$bad trunk segments lie off Metal4 and Metal5 or below [format %.2f [expr {double($trunk_width) / $dbu}]] um beyond pin access"
  }
}
say "Layer and width check: [expr {[llength $failures] ? "failed" : "passed"}]"

# INSERTION DELAY AND SKEW
# Routed nets are extracted with the platform's rules, otherwise placement
# estimates stand in and the report says so.
say ""
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out_dir/$report_name.spef
  read_spef $out_dir/$report_name.spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set flops {}
set macros {}
foreach pin $leaf_pins {
  set name [$pin getName]
  set late [get_property [get_pins $name] arrival_max_rise]
  set early [get_property [get_pins $name] arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend failures "no clock arrival at $name"
    continue
  }
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend macros [list $name $late $early]
  } else {
    lappend flops [list $name $late $early]
  }
}
set sinks [concat $flops $macros]
set late_values [lmap sink $sinks {lindex $sink 1}]
set early_values [lmap sink $sinks {lindex $sink 2}]
set flop_late [lmap sink $flops {lindex $sink 1}]
set latest [tcl::mathfunc::max {*}$late_values]
set earliest [tcl::mathfunc::min {*}$late_values]
set mean [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
set skew [expr {$latest - $earliest}]

say "Timing with $parasitics"
say "Sinks: [llength $flops] flops and [llength $macros] macro clock pins"
say [format "Late arrival:  earliest %.3f ns, mean %.3f ns, latest %.3f ns, skew %.3f ns" \
  $earliest $mean $latest $skew]
say [format "Early arrival: earliest %.3f ns, latest %.3f ns" \
  [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values]]
say [format "Flop mean %.3f ns; macro clock pins lead it by %.3f to %.3f ns" $flop_mean \
  [expr {$flop_mean - [tcl::mathfunc::max {*}[lmap sink $macros {lindex $sink 1}]]}] \
  [expr {$flop_mean - [tcl::mathfunc::min {*}[lmap sink $macros {lindex $sink 1}]]}]]
if {$latest > $insertion_limit} {
  lappend failures [format "latest insertion delay %.3f ns is over %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
}
if {$corner eq "slow"} {
  say [format "Working budget at the slow corner: mean %.3f ns (at most %.1f), latest %.3f ns (at most %.1f)" \
    $mean $mean_budget $latest $latest_budget]
}

# The east output registers, against the flop mean.
set east {}
foreach sink $flops {
  if {[regexp {^chk_(req_(valid|addr|tag)|inv_ready)} [lindex $sink 0]]} {
    lappend east [lindex $sink 1]
  }
}
if {[llength $east]} {
  say [format "East output registers (%d): %.3f to %.3f ns, %.3f to %.3f ns before the flop mean" \
    [llength $east] [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}$east] \
    [expr {$flop_mean - [tcl::mathfunc::max {*}$east]}] [expr {$flop_mean - [tcl::mathfunc::min {*}$east]}]]
}

say ""
say "Arrival histogram (late, 0.05 ns bins):"
set histogram {}
foreach value $late_values {
  dict incr histogram [format %.2f [expr {floor($value * 20) / 20}]]
}
foreach bin [lsort -real [dict keys $histogram]] {
  say [format "  %5.2f ns %6d" $bin [dict get $histogram $bin]]
}

# VERDICT
say ""
if {[llength $failures]} {
  foreach failure $failures {
    say "FAIL: $failure"
  }
} else {
  say "PASS"
}
set channel [open $report_dir/$report_name.rpt w]
puts $channel [join $lines \n]
close $channel
if {[llength $failures]} {
  exit 1
}
