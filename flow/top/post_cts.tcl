# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLOCK_BALANCE_SCRIPT)
clock_balance::run

# TOP_CTS_REPAIR=0 leaves setup and hold to the routed database
if {![info exists ::env(TOP_CTS_REPAIR)] || $::env(TOP_CTS_REPAIR)} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
