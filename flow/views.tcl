source $::env(FLOW_DIR)/setup.tcl
set view $::env(VIEW)
set view_dir $out_dir/views
file mkdir $view_dir
load_stage final
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS
# The slow session extracts at the kit's nominal rules and scales the SPEF
# to the sign-off's RC corners: capacitance 12% above nominal for slow and
# 12% below for fast, resistance at nominal. Every session then reads its
# own corner's file.
if {$view eq "slow"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out_dir/views_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    puts [exec python3 $::env(FLOW_DIR)/scale_spef.py $out_dir/views_nominal.spef \
      $view_dir/${design}_$corner.spef 1.0 $scale]
  }
}
set corner [expr {[string match fast* $view] ? "fast" : "slow"}]
set spef $view_dir/${design}_$corner.spef

# TIMING MODEL
# Only the session's own corner is loaded, so the model carries that
# corner's clock-to-output and no other. write_timing_model does not apply
# set_timing_derate, so the session reads aged copies of the libraries
# (AGED_LIB_DIR), whose cell delays carry the aging derate.
if {$view in {slow fast}} {
  if {![info exists ::env(AGED_LIB_DIR)]} {
    error "the $view model needs the aged libraries (AGED_LIB_DIR)"
  }
  source $::env(SDC_MODEL)
  read_spef $spef
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
}

# EARLY MODEL
# write_timing_model builds each clock-to-output table from the latest
# arrival only, which leaves the SoC's hold check on the outputs optimistic.
# The early model, which the SoC reads with read_liberty -min, is the late
# model of the corner with every clock-to-output table moved to the
# earliest arrival at the output's load (flow/early_liberty.py). Aging is a
# late derate, so the earliest arrival is that of an unaged part, and this
# session reads the kit's libraries. An unaged part also needs more hold
# than an aged one at an input whose data path inside the block is longer
# than its clock path, so the tool's model of the unaged part gives the
# early model the larger hold of the two.
if {$view in {slow_early fast_early}} {
  if {[info exists ::env(AGED_LIB_DIR)]} {
    error "the $view model is of an unaged part and needs the kit's libraries, not AGED_LIB_DIR"
  }
  source $::env(SDC_MODEL)
  read_spef $spef
  set unaged_model $out_dir/views_${view}_unaged.lib
  write_timing_model -library_name ${design}_${view}_unaged -cell_name $design $unaged_model

  # The delay calculation after write_timing_model leaves out the SDC's
  # output loads until the parasitics are read again.
  read_spef $spef
  set_output_delay 0 -clock core_clk [all_outputs]
  set arrival_file $out_dir/views_${view}_arrivals.txt
  set channel [open $arrival_file w]
  foreach port [all_outputs] {
    set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    set load [format %.5f [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]]
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end ne "" && ![$path_end is_unconstrained]} {
          lappend arrivals [format %.5f [expr {[$path_end data_arrival_time] * 1e9}]]
        }
      }
      if {[llength $arrivals] == 2} {
        puts $channel "[get_full_name $port] $edge [join $arrivals] $load"
      }
    }
  }
  close $channel
  puts [exec python3 $::env(FLOW_DIR)/early_liberty.py $view_dir/${design}_$corner.lib $unaged_model $arrival_file \
    ${design}_$view $view_dir/${design}_$view.lib]
}

# ABSTRACT
# The bloated obstructions end at the highest shape, 4 um short of the north
# edge, so each is widened to the die to keep the SoC's router off the whole
# block. TopMetal2 is the SoC's, and the supply pins must be on TopMetal1.
if {$view eq "slow"} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_rect [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set section ""
  set obstructed {}
  set supply_layers {}
  set written {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS {set section obs}
      PIN {set section [expr {[lindex $words 1] in {VDD VSS} ? "supply" : "pin"}]}
      END {if {$section eq "obs" || [llength $words] > 1} {set section ""}}
      LAYER {
        if {$section eq "obs"} {lappend obstructed [lindex $words 1]}
        if {$section eq "supply"} {lappend supply_layers [lindex $words 1]}
      }
      RECT {if {$section eq "obs"} {set line "     $die_rect"}}
    }
    if {[lsearch -exact $words TopMetal2] >= 0} {
      error "$lef uses TopMetal2: $line"
    }
    lappend written $line
  }
  if {$obstructed ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
    error "$lef obstructs $obstructed, not Metal1 to Metal5 and TopMetal1"
  }
  if {[lsort -unique $supply_layers] ne {TopMetal1}} {
    error "$lef has supply pins on [lsort -unique $supply_layers]"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $written \n]
  close $channel
  puts "LEF: obstructions on $obstructed over $die_rect, supply pins on TopMetal1"
}

# CONSTRAINTS BY MODE
# The parasitics are read first, so that the port delays are written
# against the register nearest the extracted mean clock arrival.
if {$view in {func shift}} {
  read_spef $spef
  read_constraints [expr {$view eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
  write_sdc -no_timestamp $view_dir/${design}_$view.sdc
}
