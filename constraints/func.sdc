source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.52 [get_ports core_clk]

# The AXI4-Lite slave is clocked by core_clk with every other pulse removed.
# The generated clock sits on the output of the one gate cell inside the
# wrapper, found by cell type because synthesis names the cell instance.
set lite_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" u_control_regs.u_lite_clock_gate.*]
create_generated_clock -name lite_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $lite_gate -filter "direction == output"]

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
# Scan shift is off in functional operation, so every flop takes its D input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# REQUEST, WEST
set_input_delay {*}$core_outside -max 3.4 [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" req_*]
set_output_delay -clock core_clk -max 3.4 [get_ports -filter "direction == output" req_*]
set_output_delay -clock core_clk -min 0.0 [get_ports -filter "direction == output" req_*]

# R CHANNEL, WEST
set_input_delay {*}$core_outside -max 3.0 [get_ports -filter "direction == input" axi_r*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" axi_r*]
set_output_delay -clock core_clk -max 3.0 [get_ports -filter "direction == output" axi_r*]
set_output_delay -clock core_clk -min 0.0 [get_ports -filter "direction == output" axi_r*]

# PHY RETURN, CHECK FETCH AND INVALIDATE, EAST
set_input_delay {*}$core_outside -max 4.9 [get_ports -filter "direction == input" {phy_* chk_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" {phy_* chk_*}]
set_output_delay -clock core_clk -max 4.9 [get_ports -filter "direction == output" chk_*]
set_output_delay -clock core_clk -min 0.0 [get_ports -filter "direction == output" chk_*]

# CONTROL, SOUTH
set_input_delay {*}$lite_outside -max 7.52 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$lite_outside -min 0.0 [get_ports -filter "direction == input" csr_*]
set_output_delay -clock lite_clk -max 7.52 [get_ports -filter "direction == output" csr_*]
set_output_delay -clock lite_clk -min 0.0 [get_ports -filter "direction == output" csr_*]

set_input_delay {*}$core_outside -max 3.76 [get_ports lite_clk_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports lite_clk_en]

# SCAN, SOUTH
set_input_delay {*}$core_outside -max 3.76 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports -filter "direction == input" scan_*]
set_output_delay -clock core_clk -max 3.76 [get_ports -filter "direction == output" scan_*]
set_output_delay -clock core_clk -min 0.0 [get_ports -filter "direction == output" scan_*]

# RESETS
# core_rst_n is asserted asynchronously by the SoC and released into core_clk
# through a two-flop synchronizer, so its paths keep only a bound on wire and
# buffer delay, one core period.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer retimes the release of core_rst_n, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]

# lite_rst_n reaches only the first of the two lite_clk flops that make the
# lite run signal, which retime both its edges, so it is bounded the same way
# and has no hold check.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
