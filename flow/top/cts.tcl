# Clock trees of the top in two sessions: clk_core, clk_ring and clk_link first (CTS_DOMAIN
# core), then clk_fab (fab). The tree builder crashes in its gate-cloning step when it takes
# every clock of the top in one call, and a second call in the same session fails its
# characterization, so the database passes between two sessions.
#
# The tree builder would put the slices' clock pins, the SRAMs and the clock gates on one macro
# tree and balance the registers behind the gates against it (1,300 ps of insertion), and it
# crashes where clock gates and registers share the clk_fab root. So before the first session
# each root is split into trunks, one buffer each for the slices' clock pins, the registers and
# the clock gates, and the SRAMs' clock pins are taken off to be hung on the register tree once
# it is built. After the second session, flow/top/trunk.tcl hangs the SRAMs, moves the wake
# registers onto the slices' trunks and balances the trunks.
source $::env(SCRIPTS_DIR)/load.tcl

set domain $::env(CTS_DOMAIN)
set previous [dict get {core 3_place fab 4_0_cts_core} $domain]
load_design $previous.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/4_0_cts_nets.tcl

proc pin_net {name} {
  lassign [split $name /] instance pin
  return [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
}

# a trunk buffer beside the root's driver, taking the given loads off the root net
proc trunk_buffer {root loads name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[[$root getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $net
}

# Buffers that the placement repair put on a clock root are taken out, so that their loads
# return to the root and each trunk gets all of its loads. A buffer that drives a port stays.
proc absorb_buffers {root} {
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    absorb_buffers $net
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

if {$domain eq "core"} {
  repair_clock_inverters

  set roots [dict create \
    core [pin_net u_clock_gen.u_core_mux.u_mux/Y] \
    fab [pin_net u_clock_gen.u_fab_mux.u_mux/Y] \
    link [pin_net u_clock_gen.u_link_mux.u_mux/Y]]
  set sram_pins {}
  set trunk_nets {}

  dict for {name root} $roots {
    absorb_buffers $root
    set groups [dict create slices {} registers {} gates {}]
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {$cell eq "rab_slice"} {
        dict lappend groups slices $iterm
      } elseif {[string match {ICG*} $cell]} {
        dict lappend groups gates $iterm
      } elseif {[string match {BUF*} $cell]} {
        # the forwarded clock's port buffer stays on the root
        continue
      } elseif {$cell eq $::env(SRAM_MASTER)} {
        lappend sram_pins [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      } else {
        dict lappend groups registers $iterm
      }
    }
    dict for {group loads} $groups {
      if {[llength $loads] > 0} {
        set net [trunk_buffer $root $loads clk_${name}_$group]
        dict set trunk_nets $name $group [$net getName]
      }
      puts "cts: $name root, [llength $loads] $group"
    }
  }
  puts "cts: [llength $sram_pins] SRAM clock pins taken off"

  # each domain's trunk nets and the nets behind their clock gates
  set domain_roots [dict create \
    core [list {*}[dict values [dict get $trunk_nets core]] {*}[dict values [dict get $trunk_nets link]] \
               [[[$block findBTerm clk_ring] getNet] getName]] \
    fab [dict values [dict get $trunk_nets fab]]]
  set file [open $list_file w]
  dict for {name names} $domain_roots {
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] &&
          [[[$inst findITerm CLK] getNet] getName] in $names} {
        lappend names [[[$inst findITerm GCLK] getNet] getName]
      }
    }
    puts $file [list set domain_nets($name) $names]
  }
  puts $file [list set sram_pins $sram_pins]
  puts $file [list set trunk_nets $trunk_nets]
  close $file
}
source $list_file
set nets $domain_nets($domain)
puts "cts: $domain domain, [llength $nets] nets"

# the first session's clock-net repair also buffers the second domain's long nets
foreach name $nets {
  absorb_buffers [$block findNet $name]
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TREE_ARGS) -clk_nets $nets
estimate_parasitics -placement
detailed_placement

if {$domain ne "fab"} {
  orfs_write_db $::env(RESULTS_DIR)/4_0_cts_$domain.odb
} else {
  source $::env(TOP_TRUNK_SCRIPT)
  source $::env(POST_CTS_TCL)
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
