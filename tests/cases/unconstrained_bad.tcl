# Loads the placed database with a copy of the functional SDC that has lost
# the output delays of the control outputs (BAD_SDC), and expects the flow's
# constraint check to stop on those ports.
# Exit 0: the check stopped as it should. Exit 2: it let the bad SDC pass.
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
read_constraints $::env(BAD_SDC)
if {[catch {require_constrained} message]} {
  if {[string match "check_setup: *" $message]} {
    puts "constrained-bad: the check stopped: [string range $message 0 300]"
    exit 0
  }
  puts "constrained-bad: the check failed otherwise: $message"
  exit 2
}
puts "constrained-bad: the bad SDC passed the check"
exit 2
