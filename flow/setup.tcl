set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count $::env(THREADS)

# CORNERS
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]

# The stages up to detailed routing time against the kit's libraries
# (revision 0.1.4), whose pin capacitance ranges read setup and hold both a
# little worse than the flow platform's copies (0.1.3), which the sign-off
# reads. The ECO, which repairs the last misses, takes the platform's.
if {[info exists ::env(SIGNOFF_LIBS)] && $::env(SIGNOFF_LIBS) eq "1"} {
  dict for {corner libs} $corner_libs {
    dict set corner_libs $corner [lreplace $libs 0 0 $platform/lib/[file tail [lindex $libs 0]]]
  }
}

# The hand-off models are written from aged copies of the libraries, whose
# cell delays carry the aging derate.
if {[info exists ::env(AGED_LIB_DIR)]} {
  dict for {corner libs} $corner_libs {
    dict set corner_libs $corner [lmap lib $libs {file join $::env(AGED_LIB_DIR) [file tail $lib]}]
  }
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# WIRE RC
# The platform's layer RC reads Metal5 at half the capacitance that the
# extraction gives and every layer at about five times its resistance, so
# the estimates before extraction take a fit to a routed run's extraction.
proc source_layer_rc {} {
  global platform
  source $platform/setRC.tcl
  source $::env(FLOW_DIR)/layer_rc.tcl
}

# STAGES
proc load_stage {stage} {
  global out_dir platform
  read_db $out_dir/$stage.odb
  source_layer_rc
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_signal_layers
  }
}

# Metal1 carries the rails and cell pins; signals route on Metal2 to Metal5.
proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

# DIODE NAMES
# repair_antennas names its diodes ANTENNA_<n>, counting up from the
# lowest free number, and crashes (signal 11 in setDiodeLoc, on the null
# instance that it gets back) when it reaches a number already taken. A
# diode taken out leaves such a gap: the global-route stage took out three
# diodes on held trunk nets, and the route stage's repair crashed (run 22).
# The ANTENNA_<n> cells are numbered again from 1 without a gap after any
# diode is taken out. Returns the number of diodes renamed.
proc renumber_diodes {block} {
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set index 0
  set renamed 0
  foreach number [lsort -integer $numbers] {
    incr index
    if {$number != $index} {
      [$block findInst ANTENNA_$number] rename ANTENNA_$index
      incr renamed
    }
  }
  return $renamed
}

proc is_buffer_or_tie {master} {
  return [regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} [$master getName]]
}

# TIE CELLS
# Constant pins are served by tie cells of at most limit loads within span um
# of each other. Macro pins are grouped along their macro's edge,
# placed cells by position in bands of four rows, unplaced cells by instance
# name, and every port gets its own tie cell. With place set, each new tie
# cell starts at the middle of its loads, for the legalizer to finish.
proc group_tie_cells {limit span place} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(4 * 3.78 * $dbu)}]
  foreach {master_name prefix} {sg13g2_tiehi tie_high sg13g2_tielo tie_low} {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output [$mterm getName]
      }
    }

    # LOADS
    set loads {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      set net [[$inst findITerm $output] getNet]
      odb::dbInst_destroy $inst
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load_inst [$iterm getInst]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$load_inst getMaster] isBlock]} {
          lappend loads [list [$load_inst getName] $x $x $y $iterm]
        } elseif {[$load_inst isPlaced]} {
          lappend loads [list band[expr {$y / $band}] $x $x $y $iterm]
        } else {
          lappend loads [list cells [$load_inst getName] 0 0 $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend loads [list port:[$bterm getName] 0 [$box xMin] [$box yMin] $bterm]
      }
      foreach object [concat [$net getITerms] [$net getBTerms]] {
        $object disconnect
      }
      odb::dbNet_destroy $net
    }

    # GROUPS
    set groups {}
    set group {}
    set previous {}
    set start 0
    set order [lsort -index 0 [lsort -index 1 -dictionary $loads]]
    foreach load $order {
      lassign $load key position x y object
      if {$key ne $previous || [llength $group] == $limit
          || ($key ne "cells" && $position - $start > $span * $dbu)} {
        if {[llength $group]} {
          lappend groups $group
        }
        set group {}
        set start $position
      }
      lappend group $load
      set previous $key
    }
    if {[llength $group]} {
      lappend groups $group
    }

    # NEW TIE CELLS
    set core [$block getCoreArea]
    set index 0
    foreach group $groups {
      incr index
      set tie [odb::dbInst_create $block $master ${prefix}_$index]
      set net [odb::dbNet_create $block ${prefix}_net_$index]
      [$tie findITerm $output] connect $net
      set placed 1
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign $load key position x y object
        $object connect $net
        if {$key eq "cells"} {
          set placed 0
        }
        incr x_sum $x
        incr y_sum $y
      }
      if {$place && $placed} {
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x_sum / [llength $group]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y_sum / [llength $group]))}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
      }
    }
    puts "$master_name: $index tie cells"
  }
}

# CONSTRAINTS
# A warning while the SDC is read means that a name matched nothing or a
# command was dropped, so it stops the stage. The grade rules are applied
# again afterwards, so that every stage is timed under them whatever the SDC
# holds.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {source $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {WARNING|Warning} $line]} {
      error "reading $sdc: $line"
    }
  }

  set_timing_derate -late -cell_delay 1.10
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_max_transition 0.6 [current_design]
  set_max_transition -clock_path 0.35 [all_clocks]
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the
# stage. Scan inputs that are still open are the one exception, because the
# chains are stitched after placement; they are counted and reported.
proc path_delay_bounded {pin} {
  set ends [find_timing_paths -to $pin -path_delay max]
  if {[llength $ends] == 0} {
    return 0
  }
  foreach path_end $ends {
    if {[$path_end is_unconstrained] || ![$path_end is_path_delay]} {
      return 0
    }
  }
  return 1
}

proc require_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  set problems {}
  set bounded {}
  set unstitched 0
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    set pin [sta::find_pin $line]
    if {$pin ne "NULL" && [$pin port_name] eq "SCD" && [$pin net] eq "NULL"} {
      incr unstitched
      continue
    }
    # check_setup also lists an endpoint whose only constraint is a
    # set_max_delay from an unclocked input (an asynchronous reset into a
    # run-signal synchronizer). Such an endpoint is bounded: accept it only
    # when a constrained path-delay path reaches it.
    if {$pin ne "NULL" && [path_delay_bounded $pin]} {
      lappend bounded $line
      continue
    }
    lappend problems $line
  }
  puts "Open scan inputs awaiting stitching: $unstitched"
  puts "Endpoints bounded only by set_max_delay: [llength $bounded] [lrange $bounded 0 9]"
  if {[llength $problems]} {
    error "check_setup: [join [lrange $problems 0 19] {; }]"
  }
}

# HOLD REPAIR GUARD
# A hold repair may put its delay cell on an input port's own net, ahead
# of every load, where it also delays the port's setup paths. In run 17 the
# tree stage's repair put 0.64 ns on chk_inv_valid's net and 0.76 ns on
# req_addr[16]'s, and the global route's put 0.725 ns on chk_req_ready's
# (-0.663 ns of setup there). So the first hold repair of a stage holds the
# nets from each input port whose setup slack is under limit ns, through
# its buffers and delay cells to the first logic gate: a delay then lands
# on the branch to the hold endpoint. The caller releases the returned
# nets and repairs again without the guard for any miss left.
proc guard_input_nets {limit} {
  set block [ord::get_db_block]
  set guarded_nets {}
  set guarded_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {core_clk core_rst_n scan_en test_mode}} {
      continue
    }
    set slack [get_property [get_ports $name] slack_max]
    if {![string is double -strict $slack] || $slack >= $limit} {
      continue
    }
    lappend guarded_ports $name
    set net [$bterm getNet]
    while {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded_nets $net
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
        break
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  puts "Hold repair guard: [llength $guarded_nets] nets of [llength $guarded_ports] input ports under $limit ns of setup slack held out of the first hold repair"
  puts "Hold repair guard ports: [lsort -dictionary $guarded_ports]"
  return $guarded_nets
}
