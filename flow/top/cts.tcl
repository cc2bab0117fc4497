# Clock trees of the top in two sessions: clk_core, clk_ring and clk_link first (CTS_DOMAIN
# core), then clk_fab (fab). The tree builder crashes in its gate-cloning step when it takes
# every clock of the top in one call, and a second call in the same session fails its
# characterization, so the database passes between two sessions.
source $::env(SCRIPTS_DIR)/load.tcl

set domain $::env(CTS_DOMAIN)
set previous [dict get {core 3_place fab 4_0_cts_core} $domain]
load_design $previous.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
if {$domain eq "core"} {
  repair_clock_inverters
}

# the domain's root nets and the nets behind their clock gates, listed for every domain from
# the placed database, since a tree built in one session moves the gates of the next onto
# new nets
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/4_0_cts_nets.tcl
if {$domain eq "core"} {
  proc pin_net {name} {
    lassign [split $name /] instance pin
    return [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
  }
  set roots [dict create \
    core [list [[$block findBTerm clk_core] getNet] [pin_net u_clock_gen.u_core_mux.u_mux/Y] \
               [[$block findBTerm clk_ring] getNet] [pin_net u_clock_gen.u_link_mux.u_mux/Y]] \
    fab [list [pin_net u_clock_gen.u_fab_mux.u_mux/Y]]]
  set file [open $list_file w]
  dict for {name nets} $roots {
    set names {}
    foreach root $nets {
      lappend names [$root getName]
    }
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] &&
          [[[$inst findITerm CLK] getNet] getName] in $names} {
        lappend names [[[$inst findITerm GCLK] getNet] getName]
      }
    }
    puts $file [list set domain_nets($name) $names]
  }
  close $file
}
source $list_file
set nets $domain_nets($domain)
puts "cts: $domain domain, [llength $nets] nets"

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $nets
estimate_parasitics -placement
detailed_placement

if {$domain ne "fab"} {
  orfs_write_db $::env(RESULTS_DIR)/4_0_cts_$domain.odb
} else {
  source $::env(POST_CTS_TCL)
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
