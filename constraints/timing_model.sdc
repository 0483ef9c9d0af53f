# CLOCKS
# A timing model can relate its arcs only to a clock port, so the AXI4-Lite
# slave is timed here on core_clk through its clock gate, without the
# generated lite_clk. Its setup, hold and output figures are the same, and
# the SoC times the csr_* ports as two-cycle paths in the phase that
# lite_clk_en marks.
create_clock -name core_clk -period 7.52 [get_ports core_clk]
set_propagated_clock [all_clocks]

# MODE
# The model is of functional operation, with shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
# The clock port has no driving cell, because the model would count its
# delay into every arc and so hide hold at the SoC.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# RESETS
# Both resets keep the functional mode's bound of one core period and no
# hold check.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {core_rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lite_rst_n}]
