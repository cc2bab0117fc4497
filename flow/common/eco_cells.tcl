# Cells that a repair on the routed database may not bring in.
#
# The flow's own steps set the platform's list of cells not to use (DONT_USE_CELLS) in each
# session; a repair session of its own (flow/common/eco.tcl) has to do the same. Without it,
# top_eco's slew repair buffered long nets with HB1xp67 hold cells (wire66243 drove 168 fF at
# 3.28 ns of slew in sign-off, top_timing_s9).
#
# eco_forbidden_cells compares a block with a snapshot of its cells taken before the repairs
# ({name {master location orient}}, as eco_snapshot in flow/common/eco.tcl writes it) and
# returns "name master" for every cell that is new or has a new master and matches one of
# the patterns, unless it matches one of the allowed pairs {name_pattern master_pattern}: the
# hold repair names its cells hold<N>, so {hold* HB1xp67_ASAP7_75t_*} admits its delay cells
# and not the same cells inserted by the slew repair (wire<N>, load_slew<N>).
proc eco_forbidden_cells {insts_before block patterns allowed} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $insts_before $name]
        && [lindex [dict get $insts_before $name] 0] eq $master} {
      continue
    }
    set forbidden 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set forbidden 1
        break
      }
    }
    foreach pair $allowed {
      lassign $pair name_pattern master_pattern
      if {[string match $name_pattern $name] && [string match $master_pattern $master]} {
        set forbidden 0
        break
      }
    }
    if {$forbidden} {
      lappend found "$name $master"
    }
  }
  return $found
}

# the masters of a list from eco_forbidden_cells, counted
proc eco_forbidden_summary {found} {
  set counts [dict create]
  foreach entry $found {
    dict incr counts [lindex $entry 1]
  }
  set text {}
  foreach master [lsort [dict keys $counts]] {
    lappend text "$master [dict get $counts $master]"
  }
  return [join $text ", "]
}

# the allowed pairs for the hold repair's cells
proc eco_hold_pairs {hold_cells} {
  set pairs {}
  foreach pattern $hold_cells {
    lappend pairs [list hold* $pattern]
  }
  return $pairs
}
