# Clock trees of the top in two sessions: clk_core, clk_ring and clk_link first (CTS_DOMAIN
# core), then clk_fab (fab). The tree builder crashes in its gate-cloning step when it takes
# every clock of the top in one call, and a second call in the same session fails its
# characterization, so the database passes between two sessions.
#
# The tree builder would put the slices' clock pins, the SRAMs and the clock gates on one macro
# tree and balance the registers behind the gates against it (1,300 ps of insertion), and it
# crashes where clock gates and registers share the clk_fab root. So before the first session
# each root gets a trunk up the spine, with the slices' clock pins on its nodes and a trunk
# buffer for each band and region's registers, clock gates and SRAMs (see below). After the
# second session, flow/top/trunk.tcl moves the wake registers onto the slices' pins and
# balances the groups.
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

# Each root's loads are put in groups by where they stand: the bands of a trunk that runs up the
# spine from the clock generator, with a node every TRUNK_SPINE_STEP um, and in each band the
# west strip, the slice columns with the spine and row channels, and the east strip. A group
# of registers or of clock gates gets its own trunk buffer at the middle of its sinks, driven from
# its band's node, with feed buffers every TRUNK_FEED_STEP um across to the strips, and the tree
# builder builds a tree below each group's buffer. The slices' clock pins hang on their band's
# node directly, since they face the spine.
namespace eval spine {}

proc spine::buffer {master_name name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set micron [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc spine::centre {iterm} {
  set box [$iterm getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc spine::region {x} {
  if {$x < $floorplan::slice_x_west} {
    return west
  }
  if {$x > $floorplan::slice_x_east + $floorplan::slice_width} {
    return east
  }
  return middle
}

if {$domain eq "core"} {
  source [file join [file dirname [info script]] floorplan.tcl]
  repair_clock_inverters

  set roots [dict create \
    core [pin_net u_clock_gen.u_core_mux.u_mux/Y] \
    fab [pin_net u_clock_gen.u_fab_mux.u_mux/Y] \
    link [pin_net u_clock_gen.u_link_mux.u_mux/Y]]
  set trunk_nets {}
  set step $::env(TRUNK_SPINE_STEP)
  set feed_step $::env(TRUNK_FEED_STEP)
  set spine_x [expr {($floorplan::spine_x0 + $floorplan::spine_x1) / 2.0}]
  set y0 $floorplan::core_y0
  # the clocks' spines stand side by side, a few um apart
  set offsets {core -3.0 fab 0.0 link 3.0}

  dict for {name root} $roots {
    absorb_buffers $root
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match {BUF*} $cell]} {
        # the forwarded clock's port buffer stays on the root until flow/top/forward_clock.tcl
        # moves it onto the tree
        continue
      }
      # an SRAM gets a trunk of its own, delayed with the others to the latest group's
      # arrival, in place of a macro tree shared with the slices
      set kind [expr {$cell eq "rab_slice" ? "slices" : ($cell eq $::env(SRAM_MASTER) ? "srams" :
        ([string match {ICG*} $cell] ? "gates" : "registers"))}]
      lassign [spine::centre $iterm] x y
      set band [expr {max(0, int(round(($y - $y0) / $step)))}]
      lappend loads [list $iterm $kind $band [spine::region $x] $x $y]
    }
    if {[llength $loads] == 0} {
      error "cts: the $name root has no loads"
    }

    # the spine: node 0 beside the root's driver, then one node a band up to the last band used
    set last [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
    set x [expr {$spine_x + [dict get $offsets $name]}]
    set nodes {}
    set input $root
    for {set band 0} {$band <= $last} {incr band} {
      set input [spine::buffer $::env(TRUNK_SPINE_CELL) clk_${name}_spine_$band $x \
        [expr {$y0 + $band * $step}] $input]
      lappend nodes $input
    }
    foreach load $loads {
      lassign $load iterm kind band
      $iterm disconnect
    }

    # Each node drives the next and one tap buffer beside it, and the tap drives the band's
    # loads: with the loads on the nodes themselves, each node's 93 um of wire took 60 to 70 ps
    # on the estimate, and the slices' pins saw clk_core from 285 ps to 685 ps.
    set taps [dict create]
    foreach load $loads {
      set band [lindex $load 2]
      if {![dict exists $taps $band]} {
        dict set taps $band [spine::buffer $::env(TRUNK_SPINE_CELL) clk_${name}_tap_$band \
          [expr {$x + 1.5}] [expr {$y0 + $band * $step}] [lindex $nodes $band]]
      }
    }

    # groups by band, region and kind; a strip's groups in a band share one feed
    set groups [dict create]
    foreach load $loads {
      lassign $load iterm kind band region lx ly
      if {$kind eq "slices"} {
        $iterm connect [dict get $taps $band]
        dict lappend groups slices $iterm
        continue
      }
      dict lappend groups [list $band $region $kind] [list $iterm $lx $ly]
    }
    set feeds [dict create]
    dict for {key members} $groups {
      if {$key eq "slices"} {
        dict set trunk_nets $name slices ""
        puts "cts: $name root, [llength $members] slices on the spine"
        continue
      }
      lassign $key band region kind
      set sx 0.0
      set sy 0.0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      set node [dict get $taps $band]
      set node_y [expr {$y0 + $band * $step}]
      # feed buffers across to a strip, one chain a band and side
      if {$region ne "middle"} {
        if {![dict exists $feeds $band $region]} {
          set target [expr {$region eq "west" ? $floorplan::slice_x_west : $floorplan::slice_x_east + $floorplan::slice_width}]
          set distance [expr {abs($target - $x)}]
          set count [expr {int(ceil($distance / $feed_step))}]
          set input $node
          for {set stage 1} {$stage <= $count} {incr stage} {
            set fx [expr {$x + ($target - $x) * $stage / double($count)}]
            set input [spine::buffer $::env(TRUNK_SPINE_CELL) clk_${name}_feed_${band}_${region}_$stage \
              $fx $node_y $input]
          }
          dict set feeds $band $region $input
        }
        set node [dict get $feeds $band $region]
      }
      set group ${kind}_${band}_$region
      set net [spine::buffer $::env(CTS_TRUNK_CELL) clk_${name}_$group $cx $cy $node]
      foreach member $members {
        [lindex $member 0] connect $net
      }
      dict set trunk_nets $name $group [$net getName]
      puts [format "cts: %s root, %d %s in band %d (y %.0f um), %s, trunk at (%.1f, %.1f) um" \
        $name [llength $members] $kind $band $node_y $region $cx $cy]
    }
    puts "cts: $name root, [llength $nodes] spine nodes every $step um"
  }

  # each domain's trunk nets and the nets behind their clock gates
  set domain_roots [dict create core {} fab {}]
  dict for {name groups} $trunk_nets {
    set part [expr {$name eq "fab" ? "fab" : "core"}]
    dict for {group net} $groups {
      if {$net ne ""} {
        dict lappend domain_roots $part $net
      }
    }
  }
  dict lappend domain_roots core [[[$block findBTerm clk_ring] getNet] getName]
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

# The tree builder clones the driver of a clock net, and every clock gate below it, once for
# each group of sinks that a long Steiner edge parts from the rest, and builds no tree on a
# clone's net when the clock nets are named: on top_s14 it cloned the trunk buffer
# clk_core_gates_4_east and the framer's capture gate, whose clone then drove 201 clock pins
# with 2.35 ns of slew and put clk_core at u_framer.capture 1,743 ps late (hold -851.5 ps).
# It leaves a fixed driver alone, so the drivers of the domain's nets and every clock gate are
# FIRM while it runs, and PLACED again before the detailed placement.
set firm {}
foreach name $nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    lappend firm [$driver getInst]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend firm $inst
  }
}
set held {}
foreach inst [lsort -unique $firm] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set firm $held
puts "cts: [llength $firm] clock net drivers and clock gates held FIRM for the tree builder"

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TREE_ARGS) -clk_nets $nets
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
set clones [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clone_*]]
puts "cts: $clones instances named clone_* after the tree builder"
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
