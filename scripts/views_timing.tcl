source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNERS)
set dump_file $::env(VIEWS_TIMING)
load_stage final
set block [ord::get_db_block]
set ::clock_tree_built 1

# FUNCTIONAL CONSTRAINTS, AS A TIMING MODEL SEES THEM
# The signed-off SDC is read with the kit's own libraries, and three things
# are changed so that the block is timed as a timing model defines its
# arcs: the clock port has no driving cell, every port delay is 0 against
# the clock that the SDC gives it, and cells carry only the aging derate,
# early and late alike. The model takes its aging from scaled copies of the
# libraries instead, so agreement also shows that those copies carry it.
set port_clock {}
proc record_port_delay {args} {
  global port_clock
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set port_clock [get_full_name $port] [list $port $clock]
  }
}
proc data_inputs_only {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_driving_cell sdc_set_driving_cell
interp alias {} set_input_delay {} record_port_delay
interp alias {} set_output_delay {} record_port_delay
interp alias {} set_driving_cell {} data_inputs_only
source $::env(SDC_FUNC)
foreach command {set_input_delay set_output_delay set_driving_cell} {
  interp alias {} $command {}
  rename sdc_$command $command
}

# Ports that the SDC leaves without a delay (the resets) take 0 on core_clk.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $port_clock [get_full_name $port]]} {
    dict set port_clock [get_full_name $port] [list $port core_clk]
  }
}

# OpenSTA adds a generated clock's latency up to its gate to an input delay
# against it, while the model launches every input at the core_clk port, so
# that latency is declared as included.
dict for {name entry} $port_clock {
  lassign $entry port clock
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock -source_latency_included $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

set_timing_derate -early -cell_delay 1.05
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
read_spef $::env(VIEWS_SPEF)

set dump [open $dump_file w]
puts $dump "corner $corner"
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# INSERTION DELAY
utl::redirectStringBegin
report_clock_latency -clock core_clk -digits 5
set latency_report [utl::redirectStringEnd]
set edge ""
foreach line [split $latency_report \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge [expr {$from eq $to ? $to : ""}]
  } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
    puts $dump "clock_tree core_clk $edge $early $late"
  }
}

# SETUP AND HOLD AT THE INPUTS
# A figure is the largest over the endpoints that the port reaches: data
# arrival less clock arrival plus setup, or clock arrival less data
# arrival plus hold. Both arrivals are written beside it, and the outputs
# that the port reaches through the block are returned as well.
proc input_check {port edge check} {
  set worst ""
  set worst_end ""
  set through {}
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
    if {[$path_end is_output_delay]} {
      lappend through [get_full_name [$path_end pin]]
      continue
    }
    set arrival [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set figure [expr {$check eq "setup" ? $arrival - $clock + [$path_end margin] : $clock - $arrival + [$path_end margin]}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
      set worst_end "[ns $arrival] [ns $clock] [get_full_name [$path_end pin]]"
    }
  }
  return [list $worst $worst_end $through]
}

foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set found 0
  foreach edge {rise fall} {
    foreach check {setup hold} {
      lassign [input_check $port $edge $check] worst worst_end through
      foreach target $through {
        puts $dump "through $name $target"
      }
      if {$worst ne ""} {
        puts $dump "$check $name $edge [ns $worst] $worst_end"
        set found 1
      }
    }
  }
  if {!$found} {
    puts $dump "untimed $name input"
  }
}

# CLOCK TO OUTPUT
# The latest and the earliest arrival at each output, with the net's whole
# load (wire, pin and the SDC's 15 fF), at which the model's table is read.
# A path end lives only until the next search, so each is read at once.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  set load [$net capacitance [sta::cmd_scene] max]
  set found 0
  foreach edge {rise fall} {
    set arrivals {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end ne "" && ![$path_end is_unconstrained]} {
        lappend arrivals [ns [$path_end data_arrival_time]]
      }
    }
    if {[llength $arrivals] == 2} {
      puts $dump [format "output %s %s %s %s %.5f" $name $edge {*}$arrivals [expr {$load * 1e12}]]
      set found 1
    }
  }
  if {!$found} {
    puts $dump "untimed $name output"
  }
}

# EARLIEST CLOCK TO OUTPUT, UNAGED
# Aging is a late derate, so the early model gives the earliest arrival of
# an unaged part, and the block is timed here the same way.
set_timing_derate -early -cell_delay 1.0
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end ne "" && ![$path_end is_unconstrained]} {
      puts $dump "early_output [get_full_name $port] $edge [ns [$path_end data_arrival_time]]"
    }
  }
}

# HOLD AT THE INPUTS, UNAGED
# Where the data path inside the block is longer than the clock path, an
# unaged part needs more hold than an aged one, and the early model takes
# the larger of the two.
set_timing_derate -late -cell_delay 1.0
foreach port [all_inputs -no_clocks] {
  foreach edge {rise fall} {
    lassign [input_check $port $edge hold] worst worst_end
    if {$worst ne ""} {
      puts $dump "unaged_hold [get_full_name $port] $edge [ns $worst] $worst_end"
    }
  }
}

# PINS
# Every pin shape of the routed database, in um.
if {[info exists ::env(VIEWS_PINS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts $dump [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $dump [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
          [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
puts $dump "end"
close $dump
