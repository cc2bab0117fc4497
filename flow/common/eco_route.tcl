# Detailed routing after the repair on the routed database (flow/common/eco.tcl).
#
# With ECO_REROUTE_ALL = 1 every signal wire is taken off and the whole design is routed again
# from its guides, in ECO_ROUTE_PASSES passes. The detailed router leaves the nets that it
# finds routed alone for its first three passes and then cannot reach some pins beside them
# (DRT-1231), and the first routing of the slice left violations all over the block, so a
# complete route from the guides is the simpler way to a clean result. Fill and the supply
# connections of new cells follow. With ECO_GLOBAL_ROUTE = full the guides are made here, by a
# global route of every net. Reads ECO_OUTPUT and writes 6_1_fill.odb and its SDC.
source [file join [file dirname [file normalize [info script]]] eco_connect.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_OUTPUT).odb $::env(ECO_OUTPUT).sdc
set block [ord::get_db_block]

set full_global_route [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] && $::env(ECO_GLOBAL_ROUTE) eq "full"}]
if {$full_global_route && !$::env(ECO_REROUTE_ALL)} {
  error "eco_route: ECO_GLOBAL_ROUTE = full needs ECO_REROUTE_ALL = 1"
}
if {!$full_global_route && ![grt::have_routes]} {
  error "eco_route: the database has no global routes"
}

if {$::env(ECO_REROUTE_ALL)} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco_route: wires of $removed nets removed"
}

# ECO_GLOBAL_ROUTE = full: the repair session left the global routing here (flow/common/eco.tcl),
# and every net gets new guides with the settings of the flow's own global route
# (flow/common/global_route.tcl)
if {$full_global_route} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(GRT_CLEAR_NDR)] && $::env(GRT_CLEAR_NDR)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "eco_route: non-default rule taken off $cleared nets"
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  write_guides $::env(RESULTS_DIR)/eco_route.guide
}

set_propagated_clock [all_clocks]
# the router counts its passes from 0, so ECO_ROUTE_PASSES passes end at pass ECO_ROUTE_PASSES - 1
# (with ECO_ROUTE_PASSES = 1 top_eco's route went on into a second pass)
if {$::env(ECO_ROUTE_PASSES) < 1} {
  error "eco_route: ECO_ROUTE_PASSES must be 1 or more"
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter [expr {$::env(ECO_ROUTE_PASSES) - 1}] \
  -verbose 1 -drc_report_iter_step 5

filler_placement $::env(FILL_CELLS)
# global_connect with the dont_touch cells included (flow/common/eco_connect.tcl)
eco_supply_connect $block
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
report_design_area

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
