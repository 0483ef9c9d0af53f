source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts the chains through the core_clk port at 25 MHz.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -late -cell_delay 1.10
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# TRANSITION LIMITS
set_max_transition 0.6 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]

# MODE
# Shift holds every flop on its scan input and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes both reset pins straight to the flops, past the
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set tester [at_mean_arrival scan_clk]

# EVERY PORT
# lite_rst_n is asynchronous and bounded under RESETS below, so it gets no
# tester delay, which that bound would otherwise count on top of its own.
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "lite_rst_n"} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$tester -max 20.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 20.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# RESETS
# lite_rst_n reaches only the D pin of the first lite run flop, which
# scan_en keeps on its scan input throughout shift. It is bounded as an
# asynchronous input by one core period, as in the functional mode, and
# its hold check has nothing to protect.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
