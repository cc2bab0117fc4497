# Timing and electrical repair on the routed database, as a stage of its own.
#
# The routed wires are extracted (OpenRCX, the platform's rules) and the design is repaired
# against them, in one mode a session: ECO_SDC is read again against the built tree, and
# ECO_REPAIRS lists the repairs in their order (design: slew, capacitance and fanout; setup;
# hold). The slice takes two sessions: hold in the shift mode first, where the ring and the
# core share the shift clock, then design, setup and hold in func. Switching the constraints
# inside one session crashed the timer (ORD-2018, an input delay whose reference pin had lost
# its clock). Each session writes the constraints that it timed with as its output's SDC.
#
# Cells that the repairs did not touch stay where they are; new and resized cells are
# legalized around them. The nets whose pins changed or moved lose their wires and get new
# guides from the incremental global router; the detailed routing follows in
# flow/common/eco_route.tcl. New nets have no parasitics until they are routed, so the
# repairs see them without wire.
#
# Reads ECO_INPUT (a routed database in RESULTS_DIR, fill included) and writes ECO_OUTPUT,
# with the nets that lost their wires listed in REPORTS_DIR/eco_nets.txt (new guides for them
# unless ECO_GLOBAL_ROUTE = full, below).
set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
# The database is loaded without constraints, and the mode's SDC is read once: read over the
# flow's written SDC, the shift SDC crashed the timer (a reference-pin input delay of the other
# mode's clocks).
close [open $::env(RESULTS_DIR)/eco_empty.sdc w]
load_design $::env(ECO_INPUT).odb eco_empty.sdc

set block [ord::get_db_block]

# The platform's list of cells not to use holds here as in the flow's own steps, which each set
# it in their session. Without it the repairs of top_eco and slice_eco used HB1xp67 and HB4xp67
# hold cells as slew and setup buffers, and resized scan flip-flops (tests/eco_cells.tcl);
# wire66243, an HB1xp67, drove 168 fF at 3.28 ns of slew in sign-off (top_timing_s9).
# ECO_HOLD_CELLS names cells of that list that the hold repair alone may insert: the delay
# cells, which the platform's *xp* bars.
source [file join $::eco_dir eco_cells.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_hold_cells {}
if {[info exists ::env(ECO_HOLD_CELLS)]} {
  set ::eco_hold_cells $::env(ECO_HOLD_CELLS)
}

proc eco_read_constraints {sdc} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  # ECO_FREE_TEST_ENABLE names the port that holds the clock gates on in this mode
  # (flow/common/free_test_enable.tcl), so that the registers behind them are repaired too.
  # Tried on the slice's shift repair, it left hold at -105.7 ps on reg_addr[4], which the
  # repair without it takes to +10.2 ps, so the flow does not set it.
  if {[info exists ::env(ECO_FREE_TEST_ENABLE)] && $::env(ECO_FREE_TEST_ENABLE) ne ""} {
    source [file join $::eco_dir free_test_enable.tcl]
    lassign [free_test_enable $::env(ECO_FREE_TEST_ENABLE)] gates held
    puts "eco: $::env(ECO_FREE_TEST_ENABLE) holds $held pins; $gates clock gates' SE pins left free"
  }
}

proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_${tag}.spef
  write_spef $spef
  read_spef $spef
}

proc eco_report {tag} {
  puts "eco: $tag"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the state before the repairs: each cell's master and place, and each net's pins
proc eco_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

eco_read_constraints $::env(ECO_SDC)
remove_fillers
eco_extract before
eco_report "before the repair ($::env(ECO_REPAIRS), $::env(ECO_SDC))"

lassign [eco_snapshot $block] insts_before nets_before

# ECO_PRE_REPAIR_TCL: edits of the design's own ahead of the repairs (flow/top/eco_clock.tcl);
# the nets that they change keep their extracted parasitics until they are routed again with
# the repairs' nets
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
  eco_report "after $::env(ECO_PRE_REPAIR_TCL)"
}

# ECO_GLOBAL_ROUTE = full leaves the global routing to flow/common/eco_route.tcl, which routes
# every net again from new guides; otherwise the incremental global router gives new guides to
# the nets that lose their wires here. On the top, whose route is complete (ECO_REROUTE_ALL),
# the closing incremental global route took about 90 minutes of top_eco's func session, and a
# full global route of the top about 26 (top_route3).
set ::eco_incremental_route [expr {![info exists ::env(ECO_GLOBAL_ROUTE)]
                                   || $::env(ECO_GLOBAL_ROUTE) ne "full"}]
if {$::eco_incremental_route} {
  global_route -start_incremental
}

foreach repair $::env(ECO_REPAIRS) {
  switch $repair {
    design {
      # ECO_DESIGN_FREE_CASE lists port=value pairs whose case analysis is lifted for the slew,
      # capacitance and fanout repair and set again after it: the timer gives a constant net no
      # slew, so the repair passes over it, while sign-off judges its slew (test_mode's
      # inverter on top_route3: 3,797 ps at 20 loads).
      set freed {}
      if {[info exists ::env(ECO_DESIGN_FREE_CASE)]} {
        foreach pair $::env(ECO_DESIGN_FREE_CASE) {
          lassign [split $pair =] port value
          if {[llength [get_ports -quiet $port]] != 1 || $value ni {0 1}} {
            error "eco: ECO_DESIGN_FREE_CASE entry $pair names no port and value"
          }
          unset_case_analysis [get_ports $port]
          lappend freed $port $value
        }
      }
      repair_design_helper
      foreach {port value} $freed {
        set_case_analysis $value [get_ports $port]
      }
    }
    setup {
      # ECO_SETUP_ARGS: further options of the setup repair, such as a bound on its steps
      if {[info exists ::env(ECO_SETUP_ARGS)]} {
        repair_timing_helper -setup {*}$::env(ECO_SETUP_ARGS)
      } else {
        repair_timing_helper -setup
      }
    }
    hold {
      # the repairs before this one may not have brought in a cell of the list at all
      set forbidden [eco_forbidden_cells $insts_before $block $::env(DONT_USE_CELLS) {}]
      if {[llength $forbidden]} {
        error "eco: [llength $forbidden] new or resized cells on the list not to use before the hold repair: [eco_forbidden_summary $forbidden]"
      }
      if {[llength $::eco_hold_cells]} {
        unset_dont_use $::eco_hold_cells
      }
      # ECO_HOLD_SKIP_PINS names input pins (by pin name, such as D) whose hold this session's
      # repair leaves to another: their hold checks are cut for the repair alone and set again
      # after it, so the session's output and its SDC keep them. In shift the scan flip-flops
      # capture SI; top_eco2's shift repair delayed the D paths too, at the fast corner and
      # without the func setup that it cannot see, and 7 to 8 of its HB4xp67 cells then sat on
      # each of func's worst setup paths (-903.7 ps in sign-off, top_timing_s10). The func
      # session repairs the D paths' hold with func setup in view.
      set skipped {}
      if {[info exists ::env(ECO_HOLD_SKIP_PINS)]} {
        foreach pin_name $::env(ECO_HOLD_SKIP_PINS) {
          set pins [get_pins -quiet */$pin_name]
          if {[llength $pins] == 0} {
            error "eco: ECO_HOLD_SKIP_PINS names $pin_name, which no cell's pin has"
          }
          set_false_path -hold -to $pins
          lappend skipped $pins
          puts "eco: hold of [llength $pins] $pin_name pins left out of this session's repair"
        }
      }
      repair_timing_helper -hold
      foreach pins $skipped {
        unset_path_exceptions -hold -to $pins
      }
      if {[llength $::eco_hold_cells]} {
        set_dont_use $::eco_hold_cells
      }
    }
    default { error "eco: unknown repair $repair" }
  }
}

# new and resized cells are legalized around the cells that stayed as they were
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# no repair brought in a cell of the list not to use, but for the hold repair's own cells
set forbidden [eco_forbidden_cells $insts_before $block $::env(DONT_USE_CELLS) \
  [eco_hold_pairs $::eco_hold_cells]]
if {[llength $forbidden]} {
  error "eco: [llength $forbidden] new or resized cells on the list not to use: [eco_forbidden_summary $forbidden]"
}

# nets whose pins changed, or whose cells were resized or moved, are routed again
lassign [eco_snapshot $block] insts_after nets_after
set changed_insts {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    lappend changed_insts $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_insts {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set touched [$net getName] 1
    }
  }
}
set nets_file [open $::env(REPORTS_DIR)/eco_nets.txt w]
set destroyed 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $nets_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $nets_file
puts "eco: [llength $changed_insts] cells new, resized or moved; [dict size $touched] nets to route again ($destroyed wires removed)"

if {$::eco_incremental_route} {
  global_route -end_incremental -allow_congestion
}

eco_report "after the repair, before routing"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
