# Clock gates split by place before the tree step (PRE_CTS_TCL).
#
# Synthesis gives one clock gate for each register enable, and some of them drive hundreds of
# registers spread over the block, so that the tree builder puts three or four buffer levels
# below the gate and as many above it to reach the gates (runs/slice_cts.rst). Each gate of
# master CLOCK_GATE_SPLIT_MASTERS whose gated net drives more than CLOCK_GATE_SPLIT_MAX clock
# pins is cloned: its pins are divided by recursive bisection of their locations into groups of
# at most CLOCK_GATE_SPLIT_MAX, each group gets its own copy of the gate (same clock, enable and
# test enable) placed at the group's centre, and the original keeps one group. A clone is the
# same function on a subset of the same loads, so the netlist's logic does not change.
# Gates whose names match CLOCK_GATE_SPLIT_SKIP (the root gates of the RTL) are not split; with
# CLOCK_GATE_ROOT_CELL set they take that master, a stronger drive for the gate at the top of
# the tree. With CLOCK_GATE_SPLIT_CELL set, every gate that the script splits or leaves whole
# takes that master.

namespace eval clock_gate_split {}

proc clock_gate_split::centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most max items {x y iterm}, by cutting the longer side of the bounding box at a
# count that leaves each side a whole number of groups
proc clock_gate_split::bisect {items max} {
  set count [llength $items]
  if {$count <= $max} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $max - 1) / $max}]
  set cut [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  return [concat [clock_gate_split::bisect [lrange $sorted 0 [expr {$cut - 1}]] $max] \
    [clock_gate_split::bisect [lrange $sorted $cut end] $max]]
}

proc clock_gate_split::skipped {name} {
  foreach pattern [expr {[info exists ::env(CLOCK_GATE_SPLIT_SKIP)] ? $::env(CLOCK_GATE_SPLIT_SKIP) : ""}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc clock_gate_split::run {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set max $::env(CLOCK_GATE_SPLIT_MAX)
  set new_master ""
  if {[info exists ::env(CLOCK_GATE_SPLIT_CELL)] && $::env(CLOCK_GATE_SPLIT_CELL) ne ""} {
    set new_master [$db findMaster $::env(CLOCK_GATE_SPLIT_CELL)]
    if {$new_master eq "NULL"} {
      error "clock gate split: no master $::env(CLOCK_GATE_SPLIT_CELL)"
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    foreach pattern $::env(CLOCK_GATE_SPLIT_MASTERS) {
      if {[string match $pattern $master]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    if {![clock_gate_split::skipped [$inst getName]]} {
      lappend gates $inst
    } elseif {[info exists ::env(CLOCK_GATE_ROOT_CELL)] && $::env(CLOCK_GATE_ROOT_CELL) ne ""} {
      set root_master [$db findMaster $::env(CLOCK_GATE_ROOT_CELL)]
      if {$root_master eq "NULL"} {
        error "clock gate split: no master $::env(CLOCK_GATE_ROOT_CELL)"
      }
      $inst swapMaster $root_master
      puts "clock gate split: root gate [$inst getName] takes $::env(CLOCK_GATE_ROOT_CELL)"
    }
  }
  set sizes_before {}
  set sizes_after {}
  set clones 0
  set split 0
  foreach gate $gates {
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set items {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [concat [clock_gate_split::centre $iterm] [list $iterm]]
      }
    }
    lappend sizes_before [llength $items]
    if {$new_master ne ""} {
      $gate swapMaster $new_master
    }
    if {[llength $items] <= $max} {
      lappend sizes_after [llength $items]
      continue
    }
    incr split
    set groups [clock_gate_split::bisect $items $max]
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      lappend sizes_after [llength $group]
      if {$index == 0} {
        set cell $gate
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
        set net [odb::dbNet_create $block "[$out getName]_split_$index"]
        $net setSigType CLOCK
        foreach term {CLK ENA SE} {
          set source [[$gate findITerm $term] getNet]
          if {$source ne "NULL"} {
            [$cell findITerm $term] connect $source
          }
        }
        [$cell findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      $cell setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $cell setPlacementStatus PLACED
      incr index
    }
  }
  set before [lsort -integer $sizes_before]
  set after [lsort -integer $sizes_after]
  puts [format "clock gate split: %d gates, %d split into %d clones; largest group %s before, %s after; %d gates and clones" \
    [llength $gates] $split $clones [lindex $before end] [lindex $after end] [llength $after]]
}

clock_gate_split::run
