# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLOCK_BALANCE_SCRIPT)
clock_balance::run

# TOP_CTS_REPAIR: 0 leaves setup and hold to the routed database, and 1 runs the stock repair,
# which stalled on the top (top_trunk). bounded mends slew and capacitance and then hold with
# at most TOP_CTS_HOLD_BUFFER_PERCENT of the instances in new buffers, since repair_timing
# -max_iterations does not bound the hold repair. Setup waits for the routed database, since
# what is left of it after the trees is skew between trunks.
set mode [expr {[info exists ::env(TOP_CTS_REPAIR)] ? $::env(TOP_CTS_REPAIR) : 1}]
if {$mode eq "bounded"} {
  repair_design_helper
  report_worst_slack -min -digits 1
  # the repair ends with an error (RSZ-0060) once it reaches the buffer count, keeping its buffers
  catch {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PERCENT) -verbose
  } message
  puts "hold repair: $message"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
} elseif {$mode} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
