source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_verdict.tcl
source $::env(FLOW_DIR)/wire_splice.tcl
set step $::env(ECO_STEP)
# ROUNDS
# The resizer sees no wire on the nets that it creates (EST-0027), so a
# repair that meets timing on its own view can miss once those nets are
# routed: on run 17's routed database one round took setup from -0.242 to
# -0.036 ns. A second round repeats the stage on the first round's
# database and its own extraction, where the first round's new nets now
# have wires. A third round repairs hold in the shift mode: there every
# tester input, csr_* among them, is timed from the core tree's mean
# register, while the functional mode times csr_* from the lite branch,
# later at the fast corner, so shift hold on csr_* is the tighter (run 17:
# -0.011 ns at the fast corner, csr_araddr[11] to
# u_control_regs.read_index[9]_reg). A functional session cannot stand in
# for it: with both corners loaded, the fast scene reads lite_clk's
# generated clock path with the slow corner's delays (1.42 ns against
# 0.87 ns), so a core_clk reference on csr_* read -0.56 ns there. The shift
# SDC has one clock and no generated clock.
# Round 1 reads 5_route and writes 5_3_eco, round 2 reads 5_3_eco and
# writes 5_4_eco, round 3 reads 5_4_eco and writes 5_5_eco; each has its
# own logs and reports.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round ni {1 2 3}} {
  error "ECO_ROUND must be 1, 2 or 3, not $round"
}
set input_stage [dict get {1 5_route 2 5_3_eco 3 5_4_eco} $round]
set eco [dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco} $round]
set mode [expr {$round == 3 ? "shift" : "func"}]
puts "ECO round $round ($mode mode): $input_stage to $eco"
load_stage $input_stage
set block [ord::get_db_block]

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

# EXTRACTED PARASITICS
# extract_parasitics drops the router's patches from the wires it reads, so
# the routed database is extracted in a session of its own that saves
# nothing, and the repair reads its SPEF. The sign-off extracts with the
# same rules and writes the capacitance 12% above nominal at the slow corner
# and 12% below at the fast one, with resistance left at nominal (its SPEF
# units), so the nominal SPEF is scaled the same way. With these and the
# sign-off's libraries (SIGNOFF_LIBS), run 15's routed database read the
# sign-off's setup and hold slack to the picosecond.
define_process_corner -ext_model_index 0 nominal
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out_dir/${eco}_before.spef
  exit
}

proc read_corner_spefs {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    puts [exec python3 $::env(FLOW_DIR)/scale_spef.py $spef $scaled 1.0 $scale]
    read_spef -corner $corner $scaled
  }
}

proc eco_figures {} {
  return [list [sta::worst_slack_scene [sta::find_scene slow] max] \
    [sta::worst_slack_scene [sta::find_scene slow] min] \
    [sta::worst_slack_scene [sta::find_scene fast] min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_summary {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast), %d slew and %d capacitance violations" \
    $label [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}] $slew $cap]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1
# The parasitics are read before the SDC, as the sign-off reads them: the
# SDC's input references (at_mean_arrival) take the register nearest the
# clock's mean arrival when the SDC is read, and before the parasitics
# that is another register. On run 17's trial database the shift SDC read
# first took one 0.76 ns late at the fast corner, against the sign-off's
# 0.705 ns, and csr_araddr[11]'s hold read +0.04 ns where the sign-off
# gives -0.01 ns.
read_corner_spefs $out_dir/${eco}_before.spef
read_constraints [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
eco_summary "Before the ECO"
lassign [eco_figures] setup_before hold_slow_before hold_fast_before slew_before cap_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco}_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_dir/${eco}_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_dir/${eco}_before.rpt

# NOTHING TO REPAIR
# A clean extraction keeps the routed database as it is.
# The shift round repairs hold alone.
proc eco_violations {} {
  global mode
  if {$mode eq "shift"} {
    return [expr {[sta::worst_slack_scene [sta::find_scene slow] min] < 0
      || [sta::worst_slack_scene [sta::find_scene fast] min] < 0}]
  }
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0
    || [sta::worst_slack_scene [sta::find_scene slow] min] < 0
    || [sta::worst_slack_scene [sta::find_scene fast] min] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
}
set verdict_file [open $report_dir/${eco}_verdict.txt w]
if {![eco_violations]} {
  puts $verdict_file "ECO PASS: no violation on the extraction, routed database kept"
  close $verdict_file
  save_stage $eco
  puts "ECO: nothing to repair"
  exit
}

# CLOCK WIRING
# The router moves clock wires of any type near a change, so every clock
# net's wiring is recorded here and compared after the route.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set previous {}
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3}} {
      set previous {}
    } elseif {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $point ne $previous} {
        lappend pieces [list [[$decoder getLayer] getName] {*}[lsort [list $previous $point]]]
      }
      set previous $point
    } elseif {$op in {6 7}} {
      lappend pieces [list via {*}$previous]
    }
  }
  # The router may write an unchanged wire in another order, so the
  # signature is the sorted set of its segments and vias.
  return [lsort -unique $pieces]
}
set clock_wiring {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wiring [$net getName] [wire_signature $net]
    dict set clock_nets [$net getName] $net
  }
}
# The incremental global route destroys the wires of nets on cells that it
# counts as changed, and on the trunk-first database of run 22 it took those
# of 593 trunk nets whose cells no step had moved (route.tcl). The clock
# nets' wires are written out here and put back after it.
write_wires $clock_nets $out_dir/${eco}_clock.wires

proc placement {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [placement $block]

# CLOCKED CELLS
# Registers and clock gates keep their size: the resizer may not choose
# any cell with a clock pin. Upsizing a register rewires its clock leaf,
# and on run 11's database the legalizer moved three of 24 upsized
# registers by up to 67 um. With dont_touch on them instead, the resizer
# stops (RSZ-3006) rather than buffer their inputs.
set clocked_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend clocked_masters [$master getName]
    }
  }
}
set_dont_use $clocked_masters

# REPAIR
# Slew and capacitance first, then setup at the slow corner in the
# functional mode, then hold at both corners with the mode pins free, all
# on the extracted parasitics of the routed nets. The macros' input slew
# limit is tighter at the fast corner (0.38 ns) than at the slow one, and
# the typical corner's (0.476 ns), which is not loaded, lies between them
# in slew, so the slew margin covers it.
# Only a class that misses is repaired. The resizer sees no wire on the
# nets that it creates (EST-0027), so on run 15's database a setup repair
# with margin on met paths made 100 slew misses and took setup from -0.097
# to -0.498 ns. With the sign-off's view the hold margin needs to cover
# only the reroute of the changed nets.
global_route -start_incremental
set stripped_nets {}
set repeated {}
if {$mode eq "func" && ($slew_before > 0 || $cap_before > 0)} {
  # Only the nets that miss on the extraction are repaired, and every other
  # net is held. With the margin on all nets, run 26's first round buffered
  # a net that met the limit, and the new buffer, placed without a wire to
  # see, missed by 0.15 ns once routed.
  # Antenna diodes are no logic load, and the sign-off does not count them
  # in a pin's fanout, but the resizer does. In run 17 the ten slew misses
  # started this repair, which also split ten nets that reached a fanout
  # of up to 26 only with their diodes: the new buffers, placed without a
  # wire to see, gave 52 slew misses of up to 2.11 ns and -1.389 ns of
  # setup. A missing net therefore loses its diodes before the repair, and
  # the antenna step below gives it new ones where its new wires need them.
  # In run 26 nine diodes held a 2.3 mm net that missed by 0.17 ns out of
  # the repair in every round.
  set missing {}
  set section ""
  set channel [open $report_dir/${eco}_before.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line]} {
      set section $line
    } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      if {$section in {"max slew" "max capacitance"}} {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "ECO: no net on the missing pin $pin"
        }
        dict set missing [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  close $channel
  if {[dict size $missing] == 0} {
    error "ECO: $slew_before slew and $cap_before capacitance misses, but none read from ${eco}_before.rpt"
  }
  set stripped 0
  dict for {name net} $missing {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        incr stripped
        dict set stripped_nets $name $net
      }
    }
  }

  # REPEATERS
  # A missing net that reaches over 500 um from its driver gets a buf_8
  # halfway to each group of its loads (loads within 150 um of each other)
  # that lies over 300 um away, and leaves the resizer's repair. The
  # resizer's own buffer sees no wire on the net that it drives (EST-0027):
  # on run 26's 2.3 mm net it chose one whose output slew read 2.46 ns once
  # routed.
  set dbu [$block getDefUnits]
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
  set repeaters 0
  dict for {name net} $missing {
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $point
      } else {
        lappend loads [list $iterm {*}$point]
      }
    }
    if {$driver eq {}} continue
    lassign $driver driver_x driver_y
    set reach 0
    foreach load $loads {
      lassign $load - x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach <= 500 * $dbu} continue

    set groups {}
    foreach load $loads {
      lassign $load - x y
      set joined [list $load]
      set apart {}
      foreach group $groups {
        set near 0
        foreach member $group {
          lassign $member - member_x member_y
          if {abs($member_x - $x) + abs($member_y - $y) <= 150 * $dbu} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend joined {*}$group
        } else {
          lappend apart $group
        }
      }
      set groups [linsert $apart end $joined]
    }

    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member - x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      if {abs($center_x - $driver_x) + abs($center_y - $driver_y) <= 300 * $dbu} continue
      incr repeaters
      set buffer [odb::dbInst_create $block $repeater_master eco_repeater_$repeaters]
      $buffer setLocation [expr {($center_x + $driver_x) / 2}] [expr {($center_y + $driver_y) / 2}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block eco_repeater_${repeaters}_net]
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      dict set stripped_nets [$net getName] $net
      dict set repeated [$net getName] $net
      dict set repeated [$branch getName] $branch
    }
  }

  set held {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {([dict exists $repeated $name] || ![dict exists $missing $name])
        && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: [dict size $missing] nets miss slew or capacitance ([join [dict keys $missing] { }]),\
    $stripped diodes taken off them, $repeaters repeaters, [llength $held] nets held in the electrical repair"
  repair_design -slew_margin 20 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
}
# The second round's setup margin is the loss that routing the repaired
# nets cost in run 17's trials: setup read +0.05 ns on the resizer's view
# and -0.036 ns routed after round 1, +0.057 and -0.007 ns after round 2.
set setup_margin [expr {$round == 1 ? 0.05 : 0.10}]
if {$mode eq "func" && $setup_before < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5
}
if {$mode eq "shift" && ($hold_slow_before < 0 || $hold_fast_before < 0)} {
  repair_timing -hold -hold_margin 0.02 -allow_setup_violations
} elseif {$hold_slow_before < 0 || $hold_fast_before < 0} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin 0.02 -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
unset_dont_use $clocked_masters

# Cells that kept their master are locked while the new and resized ones
# are legalized, so that their routed nets stay as they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net on a new, moved or resized instance loses its wires, so that
# the router connects it afresh.
proc changed_nets {block before} {
  set nets {}
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $cells $nets]
}
lassign [changed_nets $block $before] changed_cells changed_nets
set changed [expr {[llength $changed_cells] + [dict size $stripped_nets]}]
set changed_nets [dict merge $changed_nets $stripped_nets]

# The detailed router stops with DRT-1010 on a wire that runs neither
# across nor along, which the first route can leave at off-grid pins. Such
# nets are routed afresh as well, and one of their pins is reconnected so
# that the global router gives them new guides.
proc non_orthogonal_nets {block} {
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == 12} break
      if {$op in {0 1 2 3}} {
        set previous {}
      } elseif {$op in {4 5}} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous] == 2 && [lindex $point 0] != [lindex $previous 0]
            && [lindex $point 1] != [lindex $previous 1]} {
          lappend found $net
          break
        }
        set previous $point
      }
    }
  }
  return $found
}
set skewed [non_orthogonal_nets $block]
foreach net $skewed {
  dict set changed_nets [$net getName] $net
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
# A repair that changed nothing leaves the database as it is.
if {$changed == 0 && ![llength $skewed]} {
  puts $verdict_file "ECO PASS: the repair changed no instance, database kept"
  close $verdict_file
  save_stage $eco
  puts "ECO: nothing to repair that the resizer could change"
  exit
}
destroy_wires $changed_nets
puts "ECO: $changed instances new, moved or resized, [llength $skewed] nets with skewed wires,\
  [dict size $changed_nets] nets routed afresh"
# GRT-0183 can stop the incremental route here too (see route.tcl). The
# design is then routed globally afresh, and every net gets new guides.
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  if {![string match *GRT-0183* $message]} {
    error $message
  }
  puts "Incremental route stopped by $message: routing globally again"
  global_route -allow_congestion
}
set lost_clocks 0
dict for {name signature} $clock_wiring {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $changed_nets $name] && [wire_signature $net] ne $signature} {
    incr lost_clocks
  }
}
# Only nets that the ECO did not change take their old wires back.
proc restore_clock_wires {block path skip} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set kept [open $path.kept w]
  foreach line $lines {
    if {![dict exists $skip [lindex $line 0]]} {
      puts $kept $line
    }
  }
  close $kept
  return [splice_wires $block $path.kept]
}
set restored [restore_clock_wires $block $out_dir/${eco}_clock.wires $changed_nets]
puts "ECO: $lost_clocks clock nets whose wires the incremental route changed, $restored clock wires written back"

# DETAILED ROUTE
# The router also moves the wires of nets that no change touches, clock
# trunks among them, whatever their wire type or dont_touch. The changed
# nets are therefore routed in a session of their own (eco_route.tcl) on a
# DEF of this database, where every other net is held as special wiring,
# and their new wires are written back here. That session starts from the
# DEF because the router crashes on nets made special in a database read
# from .odb.
proc route_changed {cells nets label {kept {}}} {
  global out_dir report_dir eco
  set block [ord::get_db_block]
  file mkdir $out_dir/logs
  set ::env(ECO_NETS) $out_dir/${eco}_$label.nets
  set ::env(ECO_CELLS) $out_dir/${eco}_$label.cells
  set ::env(ECO_WIRES) $out_dir/${eco}_$label.wires
  set ::env(ECO_DRC) $report_dir/${eco}_${label}_drc.rpt
  set ::env(ECO_DEF) $out_dir/${eco}_$label.def
  set channel [open $::env(ECO_CELLS) w]
  puts $channel [join $cells \n]
  close $channel

  # Data nets in the router's last markers are routed again with the rest,
  # for at most three sessions. Clock nets stay held.
  for {set session 1} {$session <= 3} {incr session} {
    set start [clock seconds]
    dict for {name net} $nets {
      if {![dict exists $kept $name] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_def $::env(ECO_DEF)
    set channel [open $::env(ECO_NETS) w]
    puts $channel [dict keys $nets]
    close $channel
    set log $out_dir/logs/${eco}_${label}_$session.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
          $::env(FLOW_DIR)/eco_route.tcl >& $log}]} {
      error "ECO route ($label) failed, see $log"
    }
    set spliced [splice_wires $block $::env(ECO_WIRES)]
    set markers [eco_drc_markers $::env(ECO_DRC)]
    set blocking {}
    foreach marker $markers {
      foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $nets $name] && ![$net isSpecial]
            && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set blocking $name $net
        }
      }
    }
    puts "ECO route ($label, session $session): $spliced nets routed with every other net held,\
      [llength $markers] DRC violations, [expr {[clock seconds] - $start}] s"
    if {![llength $markers] || ![dict size $blocking]} break
    puts "ECO route ($label): [dict size $blocking] held data nets in the markers routed again"
    destroy_wires $blocking
    set nets [dict merge $nets $blocking]
  }
  return [llength $markers]
}

set drc_violations [route_changed $changed_cells $changed_nets route]

# ANTENNAS
# Every placed cell is locked while the diodes are placed, and only the
# nets that take a diode are routed again, with the rest held as before.
if {[check_antennas]} {
  set before [placement $block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Diodes on clock nets are taken out again, so that those nets keep the
  # pins and wiring of the routed database.
  set clock_diodes 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        odb::dbInst_destroy $inst
        incr clock_diodes
        break
      }
    }
  }
  puts "ECO: $clock_diodes diodes on clock nets taken out, [renumber_diodes $block] diodes renumbered"
  lassign [changed_nets $block $before] diode_cells diode_nets
  restore_clock_wires $block $out_dir/${eco}_clock.wires $diode_nets
  puts "ECO: [llength $diode_cells] diodes, [dict size $diode_nets] nets routed again with their wires kept"
  # The session sees markers only where it routes, so the first route's
  # markers are kept in the count. The nets keep their wires and the
  # router only joins the new diodes: routed afresh, two port nets took a
  # new path past their diodes and stayed over the ratio (run 23).
  incr drc_violations [route_changed $diode_cells $diode_nets antenna $diode_nets]
}
check_antennas -report_file $report_dir/${eco}_antennas.rpt
global_connect

set moved_clocks {}
dict for {name signature} $clock_wiring {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] ne $signature} {
    lappend moved_clocks $name
  }
}
puts "Clock nets whose wiring the ECO changed: [llength $moved_clocks] [lrange $moved_clocks 0 9]"
save_stage $eco

# TIMING AFTER THE ECO
# The database is saved, so the patches that extraction drops are kept.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out_dir/${eco}_after.spef
read_corner_spefs $out_dir/${eco}_after.spef
eco_summary "After the ECO"
lassign [eco_figures] setup_after hold_slow_after hold_fast_after slew_after cap_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco}_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_dir/${eco}_after.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_dir/${eco}_after.rpt

# VERDICT
# The ECO stands only with every net connected in its own extraction,
# every clock net wired as routed and no DRC violation from the router.
# Otherwise the stage fails, or with ECO_FALLBACK=1 hands on the routed
# database unchanged.
set opens_ok [expr {![catch {exec python3 $::env(FLOW_DIR)/spef_opens.py $out_dir/${eco}_after.spef} opens_report]}]
puts $opens_report
set problems [eco_problems $opens_ok $moved_clocks $drc_violations \
  [list $setup_before $hold_slow_before $hold_fast_before $slew_before $cap_before] \
  [list $setup_after $hold_slow_after $hold_fast_after $slew_after $cap_after]]
if {![llength $problems]} {
  puts $verdict_file "ECO PASS: no open net, no clock net rewired, no DRC violation"
  close $verdict_file
} elseif {[info exists ::env(ECO_FALLBACK)] && $::env(ECO_FALLBACK) eq "1"} {
  puts $verdict_file "ECO FAIL: [join $problems {, }]; routed database handed on unchanged"
  close $verdict_file
  # file copy keeps the source's time, which would leave the copy older
  # than the stage's stamp and make the next make run the stage again.
  file copy -force $out_dir/$input_stage.odb $out_dir/$eco.odb
  file mtime $out_dir/$eco.odb [clock seconds]
  puts "ECO FAIL: [join $problems {, }]; routed database handed on unchanged"
} else {
  puts $verdict_file "ECO FAIL: [join $problems {, }]"
  close $verdict_file
  file delete $out_dir/$eco.odb
  error "ECO FAIL: [join $problems {, }]"
}
