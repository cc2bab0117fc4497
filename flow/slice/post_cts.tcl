# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLOCK_BALANCE_SCRIPT)
clock_balance::run

# the tree's arrivals before the repair (flow/common/clock_report.tcl); with CTS_TREE_ONLY=1, a
# trial of the tree step stops here
source flow/common/clock_report.tcl
if {[catch {clock_report::run tree} message]} {
  puts "clock report: not made: $message"
}

if {![info exists ::env(CTS_TREE_ONLY)] || !$::env(CTS_TREE_ONLY)} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  if {[catch {clock_report::run repaired} message]} {
    puts "clock report: not made: $message"
  }
}
