# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLOCK_BALANCE_SCRIPT)
clock_balance::run

# forwarded clocks from their trees (flow/top/forward_clock.tcl)
source $::env(FORWARD_CLOCK_SCRIPT)

# the balance and the forwarded clocks move the port registers' arrival, so the port budgets
# are read again from the final trees
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold chains: the clock generator's counter runs on the clk_core pin's own edge, ahead of every
# tree, and the phase registers that it feeds (TOP_HOLD_CHAIN_PINS, their D pins) sit on the
# trees, so their hold misses by about the trees' insertion delay (-1,057.5 ps on top_route2,
# which the general repair did not reach in 870 steps). Each gets a chain of TRUNK_DELAY_CELL
# ahead of its pin, one buffer first to learn the step, until its hold slack reaches
# HOLD_SLACK_MARGIN. Setup on these paths starts a tree's insertion early, so it keeps the slack
# that the chain takes.
proc hold_chain {pin_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
  lassign [split $pin_name /] instance mterm
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "hold chain: no instance $instance"
  }
  set iterm [$inst findITerm $mterm]
  set pin [get_pins $pin_name]
  set slack [get_property $pin slack_min]
  set step 0.0
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    puts [format "hold chain: %s %.1f ps after %d buffers" $pin_name $slack $count]
    set short [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    if {$short <= 0} {
      break
    }
    set add [expr {$step > 0.0 ? max(1, int(ceil($short / $step))) : 1}]
    for {set stage 0} {$stage < $add} {incr stage} {
      set net [$iterm getNet]
      set name [string map {. _ / _ [ _ ] _ $ _} $pin_name]_hold_[incr count]
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $delayed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set previous $slack
    set slack [get_property $pin slack_min]
    set step [expr {max(1.0, ($slack - $previous) / $add)}]
  }
}
if {[info exists ::env(TOP_HOLD_CHAIN_PINS)]} {
  foreach pin_name $::env(TOP_HOLD_CHAIN_PINS) {
    hold_chain $pin_name
  }
}

# the trees' arrivals at the top's own register and SRAM clock pins before the repair, with the
# slices' views for their insides (flow/common/clock_report.tcl)
source flow/common/clock_report.tcl
if {[catch {clock_report::run tree} message]} {
  puts "clock report: not made: $message"
}

# TOP_CTS_REPAIR: 0 leaves setup and hold to the routed database, and 1 runs the stock repair.
# bounded mends slew and capacitance, then setup with TOP_CTS_SETUP_REPAIR = 1, and then hold
# with at most TOP_CTS_HOLD_BUFFER_PERCENT of the instances in new buffers, since repair_timing
# -max_iterations does not bound the hold repair. On top_route2, with the tree builder's trunks,
# what was left of setup after the trees was skew between trunks, and the repair had stalled on
# it (top_trunk).
set mode [expr {[info exists ::env(TOP_CTS_REPAIR)] ? $::env(TOP_CTS_REPAIR) : 1}]
if {$mode eq "bounded"} {
  repair_design_helper
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {[info exists ::env(TOP_CTS_SETUP_REPAIR)] && $::env(TOP_CTS_SETUP_REPAIR)} {
    catch {
      repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning \
        -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PERCENT) -verbose
    } message
    puts "setup repair: $message"
    report_worst_slack -max -digits 1
  }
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
