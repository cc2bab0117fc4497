# Supply connections after a repair on the routed database.
#
# global_connect passes over cells marked dont_touch, and flow/top/eco_clock.tcl marks the
# clock buffers and inverters so; those that the tree step had added after the last
# connection kept their supply pins on no net (top_eco: 5,024 pins of 2,512 cells, sign-off's
# grid check, top_layout_s9). eco_supply_connect lifts the mark for the connection, puts it
# back, and fails if any cell's supply pin is still on no net.
proc eco_supply_connect {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  lassign [eco_open_supply_pins $block] open names
  if {$open} {
    error "eco: $open supply pins on no net after global_connect: [join $names {, }]"
  }
  puts "eco: supply pins connected ([llength $held] dont_touch cells included)"
}

# the count of cells' supply pins on no net, and the first five of them
proc eco_open_supply_pins {block} {
  set open 0
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {[llength $names] < 5} {
          lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return [list $open $names]
}

# Run as a stage of its own (RUN_SCRIPT): reads ECO_CONNECT_INPUT (a database in RESULTS_DIR)
# and writes ECO_CONNECT_OUTPUT with its SDC, for a database routed before the connection
# above was part of flow/common/eco_route.tcl.
if {[info exists ::env(ECO_CONNECT_INPUT)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(ECO_CONNECT_INPUT).odb $::env(ECO_CONNECT_INPUT).sdc
  eco_supply_connect [ord::get_db_block]
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CONNECT_OUTPUT).odb
  orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_CONNECT_OUTPUT).sdc
}
