source $::env(FLOW_DIR)/setup.tcl
set step $::env(ROUTE_STEP)
set trunk_first [expr {[info exists ::env(TRUNK_ROUTE)] && $::env(TRUNK_ROUTE) eq "1"}]

# Signals use Metal2 to Metal5 with pin access on Metal1, and the clock nets
# above the leaves stay on Metal4 and Metal5.
proc set_route_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
}

# Slack in ns at one corner, worst or total negative.
proc corner_slack {corner side} {
  return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc slack_summary {} {
  return [format "setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns (slow) %.3f ns (fast)" \
    [corner_slack slow max] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [corner_slack slow min] [corner_slack fast min]]
}

# One repair step on global-route parasitics, then the cells are legalized
# and the nets they touch routed again. The resizer reroutes the nets it
# changes through its own incremental route.
proc repair_step {command} {
  global log
  uplevel #0 $command
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion
  append log [utl::teeStringEnd]
  estimate_parasitics -global_routing
}

# TRUNK WIRING
# With the trunk routed ahead of the rest (TRUNK_ROUTE, flow/trunk.tcl),
# every later step must leave its cells and wires as they are. The
# signature of each trunk net lists its pins with their positions and its
# wire, op for op.
proc trunk_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
    }
    set ops {}
    if {[$net getWire] ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set op [$decoder next]] != 12} {
        lappend ops $op
        if {$op == 4} {
          lappend ops [$decoder getPoint]
        } elseif {$op == 5} {
          lappend ops [$decoder getPoint_ext]
        }
      }
    }
    dict set signatures [$net getName] [list [lsort $pins] $ops]
  }
  return $signatures
}

proc changed_trunk_nets {block signatures label} {
  global report_dir
  set now [trunk_signatures $block]
  set changed {}
  set channel [open $report_dir/trunk_changes.rpt a]
  dict for {name signature} $signatures {
    if {![dict exists $now $name]} {
      lappend changed $name
      puts $channel "$label: $name: no longer a trunk net"
    } elseif {[dict get $now $name] ne $signature} {
      lappend changed $name
      lassign $signature pins ops
      lassign [dict get $now $name] pins_now ops_now
      foreach pin $pins_now {
        if {$pin ni $pins} {
          puts $channel "$label: $name: pin now $pin"
        }
      }
      foreach pin $pins {
        if {$pin ni $pins_now} {
          puts $channel "$label: $name: pin was $pin"
        }
      }
      if {$ops ne $ops_now} {
        puts $channel "$label: $name: wire of [llength $ops] ops now [llength $ops_now]"
      }
    }
  }
  close $channel
  return $changed
}

if {$step eq "global"} {
  load_stage [expr {$trunk_first ? "4_4_trunk" : "4_cts"}]
  set_route_layers
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
    set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # RESET RELEASE IN SHIFT
  # In shift, test_mode takes core_rst_n past its synchronizer to the flops'
  # reset pins, and the tester releases it at the clock edge, so its removal
  # check at the fast corner needs delay on the port's net (-0.018 ns in
  # run 11 without it). The functional mode bounds the same net by one core
  # period only.
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets core_rst_n] -buffer_name core_rst_n_hold_delay \
    -net_name core_rst_n_delayed
  detailed_placement

  # PLACEMENT ESTIMATE
  # The same paths on the placement estimate, for the step from the tree's
  # estimate to the global route's.
  estimate_parasitics -placement
  puts "Placement estimate, before global route: [slack_summary]"
  report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $report_dir/5_1_grt_paths_placement.rpt

  # GLOBAL ROUTE
  # Crowding Metal2 slows detailed routing most on this kit, so its
  # capacity is cut hardest. Cuts of 0.65 and 0.5 on Metal2 and Metal3 left
  # Metal4 and Metal5 three quarters empty while the router spent 31 minutes
  # detouring out of overflow, and setup read -4.29 ns; 0.45 and 0.35 routed
  # without overflow in 2 minutes at -1.70 ns (run 07).
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  pin_access
  file delete $report_dir/5_1_grt_congestion.rpt
  utl::teeStringBegin
  global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -allow_congestion -verbose
  set log [utl::teeStringEnd]

  # WEST STRIP CONGESTION
  set west_edge [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
  }
  save_image -area [list 0 0 [expr {double($west_edge) / $dbu + 20}] [expr {double([[$block getDieArea] yMax]) / $dbu}]] \
    -resolution 0.5 -display_option [list {Heat Maps/Routing Congestion} true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/5_1_grt_west_strip.png

  # FASTROUTE WORKAROUND
  # FastRoute in this OpenROAD build aborts the incremental reroute of these
  # nets with GRT-0183 (heap underflow in the 3D maze route), after which
  # the global route cannot be closed (GRT-0229). Their cells are left
  # untouched and fixed in place during the repair at this stage; the ECO
  # after routing can still change them.
  set fragile_nets [list {u_ordered_window.look_select\[4\]}]
  set fragile_insts {}
  foreach name $fragile_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to hold for FastRoute"
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend fragile_insts $inst
      }
    }
  }
  # The resizer stops (RSZ-3006) rather than buffer a net with an untouched
  # load, so every net on those cells is held as well.
  set fragile_neighbours {}
  foreach inst $fragile_insts {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend fragile_neighbours $net
      }
    }
  }

  # CLOCK TRUNK
  # The incremental route after each repair step and each round of antenna
  # diodes reroutes every net whose pins the legalizer moved, and it does not
  # hold a clock net to the clock layers as the first route does: trunk nets
  # of run 11 whose buffers had been shifted came back on Metal2 and Metal3.
  # Every cell on a trunk net is held in place until the antenna repair is
  # done, so that no trunk net is rerouted.
  set trunk_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunk_nets $net
    }
  }
  set trunk_insts {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend trunk_insts $inst
      }
    }
  }
  puts "Clock trunk: [llength $trunk_nets] nets, [llength $trunk_insts] cells held in place"
  # The incremental route after each repair step destroys the wires of the
  # nets on every cell that the step touched, the trunk nets of 593 clock
  # gates among them, though no trunk cell moves. The trunk's wires are
  # therefore written out here and written back after the last step.
  if {$trunk_first} {
    source $::env(FLOW_DIR)/wire_splice.tcl
    set trunk_before [trunk_signatures $block]
    set trunk_wires {}
    foreach net $trunk_nets {
      dict set trunk_wires [$net getName] $net
    }
    write_wires $trunk_wires $out_dir/5_1_grt_trunk.wires
  }

  # TIMING AT GLOBAL ROUTE
  estimate_parasitics -global_routing
  puts "Global route, before repair: [slack_summary]"
  report_checks -path_delay max -scenes slow -group_path_count 30 -format end > $report_dir/5_1_grt_paths_before_repair.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {cap slew fanout} -digits 3 >> $report_dir/5_1_grt_paths_before_repair.rpt
  # The mode pins are free for the electrical repair, as in placement, so
  # that the scan-enable tree is repaired too: it switches in shift, and its
  # pins keep the slew limit there. The slew margin is 40%: with 20%, a
  # few long nets from weak drivers read 0.62 to 0.68 ns after extraction
  # (runs 13 and 14), and at 40% the global route splits or upsizes each
  # of them, for 969 buffers and 0.04 ns of setup on run 13's tree.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_step {repair_design -slew_margin 40 -cap_margin 20}
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_step {repair_timing -setup -setup_margin 0.03 -repair_tns 50 -max_passes 3}

  # HOLD REPAIR AWAY FROM SHARED INPUT NETS
  # In run 17's first global route, one short fast-corner hold path from
  # chk_req_ready to u_check_line_directory.fetch_fire_q_reg (+0.079 ns on
  # the placement estimate, under the 0.08 ns margin) drew a 0.725 ns delay
  # cell onto the port's own net, ahead of the logic that loads the
  # chk_req_* output registers on the early east branch, and setup there
  # fell from +0.23 ns to -0.663 ns. So the first hold repair may not touch
  # the nets from an input port through its buffers and delay cells to the
  # first logic gate, where the port's setup slack is under 1.0 ns (a delay
  # cell is about 0.7 ns at the slow corner): a delay then lands on the
  # branch to the hold endpoint. A second repair without that guard takes
  # any hold miss left, as the single repair did before. The tree stage's
  # hold repair is guarded the same way (guard_input_nets in setup.tcl).
  set guarded_nets [guard_input_nets 1.0]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_step {repair_timing -hold -hold_margin 0.08 -allow_setup_violations}
  foreach net $guarded_nets {
    $net setDoNotTouch 0
  }
  puts "Hold repair guard released: [slack_summary]"
  repair_step {repair_timing -hold -hold_margin 0.08 -allow_setup_violations}

  foreach name $fragile_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  foreach inst $fragile_insts {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  foreach net $fragile_neighbours {
    $net setDoNotTouch 0
  }

  # ANTENNAS
  # Diodes only: in the first run on this machine the router also moved two
  # nets up a layer (jumpers), and afterwards held no routes to estimate
  # from (EST-0005). Should that recur, the design is routed globally again.
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -diode_only
  foreach inst $trunk_insts {
    $inst setPlacementStatus PLACED
  }

  # HELD TRUNK
  # The trunk's own diodes were placed and wired in the trunk stage. A new
  # diode on a trunk net could not be wired without rerouting the trunk, so
  # it is taken out again; the trunk stage's antenna check covers those nets.
  if {$trunk_first} {
    set trunk_diodes 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$inst getPlacementStatus] ne "PLACED"} continue
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [dict exists $trunk_before [$net getName]]} {
        odb::dbInst_destroy $inst
        incr trunk_diodes
      }
    }
    puts "Diodes renumbered after the trunk diodes were taken out: [renumber_diodes $block]"
    set rewired [llength [changed_trunk_nets $block $trunk_before "global route, after the repair"]]
    splice_wires $block $out_dir/5_1_grt_trunk.wires
    set moved_trunk [changed_trunk_nets $block $trunk_before "global route, written back"]
    puts "Trunk held: $trunk_diodes new diodes on trunk nets taken out, $rewired trunk wires written back,\
      [llength $moved_trunk] trunk nets changed [lrange $moved_trunk 0 9]"
    if {[llength $moved_trunk]} {
      error "the global-route stage changed [llength $moved_trunk] trunk nets: [lrange $moved_trunk 0 9]"
    }
  }
  check_placement -verbose
  check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

  global_connect
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  if {[catch {estimate_parasitics -global_routing} message]} {
    if {![string match *EST-0005* $message]} {
      error $message
    }
    puts "No global routes after antenna repair: routing globally again"
    utl::teeStringBegin
    global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -allow_congestion
    append log [utl::teeStringEnd]
    estimate_parasitics -global_routing
  }

  # TRUNK GUIDES
  # A trunk guide off Metal4 and Metal5 that covers one routing cell is the
  # via stack down to a pin. A longer one is trunk wiring on a lower layer,
  # which the detailed router would follow. A trunk routed ahead of the rest
  # keeps its wires, and its guides are not used.
  set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set layer_guides {}
  set stray_guides {}
  foreach net $trunk_nets {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      dict incr layer_guides $layer
      set box [$guide getBox]
      if {$layer in {Metal4 Metal5} || max([$box dx], [$box dy]) < 2 * $gcell} continue
      lappend stray_guides [format "%-48s %-8s (%.1f %.1f)-(%.1f %.1f)" [$net getName] $layer \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {$trunk_first} {
    set stray_guides {}
  }
  set stray_nets [llength [lsort -unique [lmap line $stray_guides {lindex $line 0}]]]
  set layer_counts [join [lmap layer [lsort [dict keys $layer_guides]] {format "%s %d" $layer [dict get $layer_guides $layer]}] ", "]
  set trunk_lines [list "Trunk guides of [llength $trunk_nets] nets by layer: $layer_counts" \
    "Trunk guides off Metal4 and Metal5 beyond pin access: [llength $stray_guides] on $stray_nets nets"]
  puts [join $trunk_lines \n]
  set channel [open $report_dir/5_1_grt_trunk_guides.rpt w]
  puts $channel [join [concat $trunk_lines $stray_guides] \n]
  close $channel

  # The router's table gives the overflow of the first route. Repair and
  # antenna diodes reroute incrementally without a table, so the congestion
  # report, which the last routing pass rewrites, is counted as well.
  set overflow -1
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "no congestion table in the global router's log"
  }
  # The router writes the congestion report only when some overflow is
  # left, so a missing file counts as none beside the log's table.
  set reported 0
  if {[file exists $report_dir/5_1_grt_congestion.rpt]} {
    set channel [open $report_dir/5_1_grt_congestion.rpt]
    foreach line [split [read $channel] \n] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr reported $count
      }
    }
    close $channel
  }
  set overflow [expr {max($overflow, $reported)}]
  set summary "Global route: overflow $overflow, [slack_summary], trunk guides off Metal4 and Metal5 [llength $stray_guides]"
  puts $summary
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/5_1_grt_timing.rpt
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report_dir/5_1_grt_timing.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_dir/5_1_grt_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_1_grt_timing.rpt

  # VERDICT
  # Detailed routing starts only from a global route without overflow and
  # with every trunk guide on Metal4 and Metal5 beyond pin access, with setup
  # at the slow corner at least ROUTE_SETUP_LIMIT and hold met at both
  # corners.
  set setup [corner_slack slow max]
  set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
  set verdict [expr {$overflow == 0 && ![llength $stray_guides] && $setup >= $::env(ROUTE_SETUP_LIMIT) && $hold >= 0 \
    ? "pass" : "fail"}]
  set channel [open $report_dir/5_1_grt_verdict.txt w]
  puts $channel "$verdict: $summary"
  close $channel
  save_stage 5_1_grt
  puts "Verdict for detailed routing: $verdict"
}

if {$step eq "detailed"} {
  set channel [open $report_dir/5_1_grt_verdict.txt]
  set verdict [gets $channel]
  close $channel
  if {![string match pass:* $verdict] && $::env(ROUTE_FORCE) ne "1"} {
    error "global route was judged unfit for detailed routing ($verdict)"
  }
  load_stage 5_1_grt
  set_route_layers

  # DETAILED ROUTE
  # Nothing is routed above Metal5, which the block's power grid shares with
  # its straps. TopMetal2 stays free for the SoC.
  if {!$trunk_first} {
    set route_args [list -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args

    # Antenna diodes found now cost another detailed route each. One round
    # left 5 nets over the limit in run 11, so up to three are allowed.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
      detailed_route {*}$route_args
    }
    check_antennas -report_file $report_dir/5_route_antennas.rpt
    save_stage 5_route
    exit
  }

  # ROUTE AROUND THE HELD TRUNK
  # The router rips up and reroutes any wire in its way, the trunk's too,
  # whatever its wire type or dont_touch. Every net but the trunk is
  # therefore routed in a session of its own (eco_route.tcl) on a DEF of
  # this database, where the trunk nets are special wiring that the router
  # only routes around, along the guides of the global route, and the wires
  # are written back here.
  source $::env(FLOW_DIR)/eco_verdict.tcl
  source $::env(FLOW_DIR)/wire_splice.tcl
  set block [ord::get_db_block]
  set trunk_before [trunk_signatures $block]
  set trunk_wires {}
  foreach name [dict keys $trunk_before] {
    dict set trunk_wires $name [$block findNet $name]
  }
  write_wires $trunk_wires $out_dir/5_2_route_trunk.wires
  proc held_route {nets cells label guides {keep 0} {obstructions ""}} {
    global out_dir report_dir
    set block [ord::get_db_block]
    foreach name {ECO_GUIDES ECO_KEEP_CELLS ECO_ROUTE_ITERATIONS ECO_OBSTRUCTIONS} {
      unset -nocomplain ::env($name)
    }
    if {$obstructions ne ""} {
      set ::env(ECO_OBSTRUCTIONS) $obstructions
    }
    if {$guides} {
      set ::env(ECO_GUIDES) $out_dir/5_2_route_$label.guides
      set ::env(ECO_KEEP_CELLS) 1
      set ::env(ECO_ROUTE_ITERATIONS) 64
      write_guides $::env(ECO_GUIDES)
    }
    set ::env(ECO_NETS) $out_dir/5_2_route_$label.nets
    set ::env(ECO_CELLS) $out_dir/5_2_route_$label.cells
    set ::env(ECO_WIRES) $out_dir/5_2_route_$label.wires
    set ::env(ECO_DRC) $report_dir/5_route_${label}_drc.rpt
    set ::env(ECO_DEF) $out_dir/5_2_route_$label.def
    set start [clock seconds]
    if {!$keep} {
      destroy_wires $nets
    }
    set channel [open $::env(ECO_CELLS) w]
    puts $channel [join $cells \n]
    close $channel
    set channel [open $::env(ECO_NETS) w]
    puts $channel [dict keys $nets]
    close $channel
    write_def $::env(ECO_DEF)
    set log $out_dir/logs/5_2_route_$label.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
          $::env(FLOW_DIR)/eco_route.tcl >& $log}]} {
      error "held-trunk route ($label) failed, see $log"
    }
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[string match {\[INFO DRT-0199\]*} $line]} {
        puts $line
      }
    }
    close $channel
    set spliced [splice_wires $block $::env(ECO_WIRES)]
    set markers [llength [eco_drc_markers $::env(ECO_DRC)]]
    puts "Held-trunk route ($label): $spliced nets routed around the trunk, $markers DRC violations,\
      [expr {[clock seconds] - $start}] s"
    return $markers
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_before [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set nets [$net getName] $net
  }
  set markers [held_route $nets {} signals 1]

  # Each antenna round places diodes with every other cell locked and
  # routes only the nets that take one. A diode on a trunk net could not
  # be wired, so it is taken out; the trunk stage's antenna check covers
  # those nets.
  puts "Diodes renumbered before the antenna repair: [renumber_diodes $block]"
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    set before {}
    set locked {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set diode_nets {}
    set diode_cells {}
    set trunk_diodes 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [dict exists $trunk_before [$net getName]]} {
        odb::dbInst_destroy $inst
        incr trunk_diodes
      } elseif {$net ne "NULL"} {
        dict set diode_nets [$net getName] $net
        set box [$inst getBBox]
        lappend diode_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    renumber_diodes $block
    puts "Antenna round $round: [dict size $diode_nets] nets take diodes, $trunk_diodes diodes on trunk nets taken out"
    if {![dict size $diode_nets]} break
    # The nets keep their wires and the router only joins the new diodes,
    # as the detailed route does in the default flow. Routed afresh, two
    # port nets took a new path past their diodes in each of three rounds
    # and stayed over the ratio (run 23's first route stage).
    incr markers [held_route $diode_nets $diode_cells antenna_$round 0 1]
  }
  # ISLAND DIODES
  # A pin still over the ratio on Metal2 or Metal3 gets a diode under a
  # wire of its own island, joined by a via stack (flow/island_diode.tcl).
  source $::env(FLOW_DIR)/island_diode.tcl
  if {[check_antennas -report_file $report_dir/5_route_antennas_rounds.rpt]} {
    set channel [open $report_dir/5_route_island_diodes.rpt w]
    dict for {key layer} [island_violations $report_dir/5_route_antennas_rounds.rpt] {
      lassign $key net_name inst_name pin
      set net [$block findNet $net_name]
      set sink [$block findInst $inst_name]
      if {$net eq "NULL" || $sink eq "NULL"} {
        error "the antenna report names $inst_name/$pin on $net_name, which the block lacks"
      }
      if {[dict exists $trunk_before $net_name] || $layer ni {Metal2 Metal3}} {
        puts $channel "$inst_name/$pin $net_name $layer: left, a trunk net or another layer"
        continue
      }
      # Within one row of the wire first; where the rows there are full,
      # a Metal2 run of up to 12 um reaches rows further off.
      set placed [island_diode $block $net [$sink findITerm $pin] $inst_name $layer 3000]
      if {$placed eq ""} {
        set placed [island_diode $block $net [$sink findITerm $pin] $inst_name $layer 12000]
      }
      if {$placed eq ""} {
        puts $channel "$inst_name/$pin $net_name $layer: no free site under its island"
      } else {
        puts $channel [format "%s/%s %s %s: %s at %.2f um" $inst_name $pin $net_name $layer [[lindex $placed 0] getName] [lindex $placed 1]]
      }
    }
    close $channel
    global_connect
    puts "Island diodes: [exec cat $report_dir/5_route_island_diodes.rpt]"
  }

  # UPPER-LAYER REROUTE
  # Where no site is free near a net's island (run 23: two input nets
  # whose 110 um of Metal3 from the port runs through rows full of scan
  # flops), the net is routed again with Metal2 and Metal3 closed between
  # its pins, outside windows of 2 um around each, so that it crosses on
  # Metal4 and Metal5. Its gate then keeps only short islands below
  # Metal5, and at Metal5 the diodes that it already has join it.
  if {[check_antennas -report_file $report_dir/5_route_antennas_island.rpt]} {
    set lifted {}
    set gates {}
    dict for {key layer} [island_violations $report_dir/5_route_antennas_island.rpt] {
      lassign $key name inst pin
      if {![dict exists $trunk_before $name]} {
        dict set lifted $name [$block findNet $name]
        dict lappend gates $name [[[$block findInst $inst] findITerm $pin] getName]
      }
    }
    set path $out_dir/5_2_route_lifted.obstructions
    set channel [open $path w]
    set count 0
    set spans {}
    dict for {name net} $lifted {
      dict set spans $name [list $net [dict get $gates $name]]
    }
    foreach box [lift_obstructions $spans] {
      foreach layer {Metal2 Metal3} {
        puts $channel [list $layer {*}$box]
        incr count
      }
    }
    close $channel
    puts "Upper-layer reroute: [dict size $lifted] nets, $count obstructions: [dict keys $lifted]"
    if {[dict size $lifted]} {
      incr markers [held_route $lifted {} lifted 0 0 $path]
    }
  }
  check_antennas -report_file $report_dir/5_route_antennas.rpt

  # The antenna repair's incremental route destroys wires as the global
  # route's repair does, so the trunk's are written back here as well.
  set rewired [llength [changed_trunk_nets $block $trunk_before "detailed route, after the antenna repair"]]
  splice_wires $block $out_dir/5_2_route_trunk.wires
  set moved_trunk [changed_trunk_nets $block $trunk_before "detailed route, written back"]
  puts "Held-trunk route: $markers DRC violations, $rewired trunk wires written back,\
    [llength $moved_trunk] trunk nets changed [lrange $moved_trunk 0 9]"
  if {[llength $moved_trunk]} {
    error "the detailed route changed [llength $moved_trunk] trunk nets: [lrange $moved_trunk 0 9]"
  }
  save_stage 5_route
}
