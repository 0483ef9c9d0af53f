# HOLD IN THE SHIFT MODE
# The tree stage repairs hold in the functional mode with the mode pins
# free. The shift mode times every tester input, csr_* among them, from the
# register nearest the core tree's mean arrival, while the functional mode
# times csr_* from the lite branch's mean, which the fast corner reads about
# 0.16 ns later, so hold on csr_* is tighter in shift. In run 17 the
# sign-off read -0.011 ns at the fast corner in shift, csr_araddr[11] to
# u_control_regs.read_index[9]_reg, five such paths in all, after every
# flow repair had met hold in the functional mode. This session reads the
# shift SDC alone and repairs hold there at both corners, with the tree
# stage's margin, before routing, where a new cell costs nothing to route.
# A functional session cannot stand in for it: with both corners loaded,
# its fast scene reads lite_clk's generated clock path with the slow
# corner's delays (1.42 ns against 0.87 ns on run 17's database); the
# shift SDC has one clock and no generated clock. Setup in the functional
# mode is not seen here; the global route's repairs and the sign-off read
# it after this stage.
source $::env(FLOW_DIR)/setup.tcl
load_stage 4_2_func
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_SHIFT)

proc shift_hold_summary {label} {
  puts [format "%s: shift-mode hold WNS %.3f ns (slow) %.3f ns (fast), TNS %.3f ns (fast)" $label \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]
}
shift_hold_summary "Before the shift hold repair"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/4_3_shift_hold_before.rpt
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_hold_summary "After the shift hold repair"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/4_3_shift_hold_after.rpt
save_stage 4_cts
