# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLOCK_BALANCE_SCRIPT)
clock_balance::run

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
