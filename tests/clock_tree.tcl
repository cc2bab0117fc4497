if {![info exists ::flat_session]} {
  set ::env(FLAT_CHECKS) clocks
  source [file join [file dirname [info script]] flat_timing.tcl]
}

set core_insertion_max [setting CORE_INSERTION_MAX 595]
set divided_insertion_max [setting DIVIDED_INSERTION_MAX 714]
set skew_max [setting SKEW_MAX 100]
set crossing_skew_max [setting CROSSING_SKEW_MAX 100]
set crossing_skew_target [setting CROSSING_SKEW_TARGET 30]
foreach name {core_insertion_max divided_insertion_max skew_max crossing_skew_max crossing_skew_target} {
  if {![string is double -strict [set $name]]} { stop "[string toupper $name] is not a number" }
}

set insertion_reasons {}
set skew_reasons {}
set clocks {clk_core clk_fab clk_link clk_ring}
foreach name $clocks {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} { stop "no clock $name" }
  if {![$clock is_propagated]} { stop "$name is not propagated" }
  set edge_time($name,rise) [$clock time rise]
  set edge_time($name,fall) [$clock time fall]
}

# sinks
# registers that drive a generated clock's source are its divider, not sinks of the tree
set generators {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach source [$clock sources] {
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      dict set generators [get_full_name $start] 1
    }
  }
}

set candidates {}
foreach pin [all_registers -clock_pins] { dict set candidates [get_full_name $pin] $pin }
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
  set pin [get_pins -quiet [get_full_name $macro]/clk]
  if {$pin eq ""} { stop "[get_full_name $macro] has no clk pin" }
  dict set candidates [get_full_name $pin] $pin
}

# the edge of each cell's clock pin that launches its output
proc active_edge {pin} {
  set key "[[[$pin instance] liberty_cell] name]/[get_property $pin lib_pin_name]"
  if {[info exists ::active($key)]} { return $::active($key) }
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  set ::active($key) $active
  return $active
}

# early and late clock arrival of the active edge, for each clock that reaches the pin
proc arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (\w+)\)} $tag -> clock mark kind]} {
        lappend ::unread "[get_full_name $pin]: $tag"
        continue
      }
      if {$kind ne "prop"} {
        lappend ::unread "[get_full_name $pin]: ideal clock $clock"
        continue
      }
      if {![info exists ::edge_time($clock,rise)]} continue
      set time [expr {[$path arrival] - $::edge_time($clock,[expr {$mark eq "^" ? "rise" : "fall"}])}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} { dict set found $clock [list $time $time] }
      set pair [dict get $found $clock]
      set bound [expr {$side eq "min" ? min([lindex $pair 0], $time) : max([lindex $pair 1], $time)}]
      dict set found $clock [lreplace $pair $index $index $bound]
    }
    $paths finish
  }
  return $found
}

set unread {}
set unclocked {}
set sinks {}
set excluded 0
dict for {name pin} $candidates {
  if {[dict exists $generators $name]} {
    incr excluded
    continue
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend unread "$name: no clock-to-output arc"
    continue
  }
  set found [arrivals $pin $edge]
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }
  dict for {clock times} $found {
    lassign $times early late
    dict set sinks $clock $name [list [expr {($early + $late) / 2}] $late]
  }
}
if {[llength $unread]} { stop "[llength $unread] unread clock arrivals, first [lindex $unread 0]" }
if {[llength $unclocked]} {
  lappend insertion_reasons "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
puts "clock arrivals at [dict size $candidates] register and SRAM clock pins, $excluded divider registers left out ([elapsed])"

proc place {name} { return [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}] }
proc span {values} { return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] }

set report_file $out_dir/clock_tree_$corner.rpt
set report [open $report_file w]
set listing [open $out_dir/clock_sinks_$corner.txt w]
puts $report "clock arrival at register and SRAM clock pins, rab_top flat, mode $mode, corner $corner"
puts $report "each arrival is midway between the early and the late arrival (ps)\n"
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s %9s" clock where sinks min mean max "max late" skew]

# insertion and skew for each clock
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    lappend skew_reasons "$clock reaches no register"
    set insertion($clock) ""
    set skew($clock) ""
    continue
  }
  set groups {}
  dict for {name times} [dict get $sinks $clock] {
    lassign $times middle late
    dict lappend groups all $middle
    dict lappend groups [place $name] $middle
    dict lappend groups late $late
    puts $listing "$name $clock [ps $middle] [ps $late]"
  }
  foreach where [concat all top [lsort [dict keys $groups u_slice*]]] {
    set values [dict get $groups $where]
    lassign [span $values] low high
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set late [lindex [span [dict get $groups late]] 1]
    puts $report [format "%-10s %-8s %7d %9s %9s %9s %9s %9s" $clock $where [llength $values] \
      [ps $low] [ps $mean] [ps $high] [expr {$where eq "all" ? [ps $late] : ""}] [ps [expr {$high - $low}]]]
    if {$where eq "all"} {
      set insertion($clock) [expr {$high * 1e12}]
      set skew($clock) [expr {($high - $low) * 1e12}]
      set latest($clock) $high
      set earliest($clock) $low
    }
  }
  foreach {label bound} [list earliest $earliest($clock) latest $latest($clock)] {
    dict for {name times} [dict get $sinks $clock] {
      if {[lindex $times 0] == $bound} {
        puts $report "  $label $name"
        break
      }
    }
  }
}
close $listing

# crossings between clk_core and the divided clocks
# clock gates are left out, since their clock pins sit at the roots by design
puts $report "\ncrossing paths between clk_core and the divided clocks (capture arrival less launch arrival, ps)\n"
puts $report [format "%-20s %9s %9s %7s %9s %9s %11s" direction endpoints registers pairs min max "over target"]
foreach clock {clk_core clk_fab clk_link} { set crossing($clock) {} }
foreach {launch capture} {clk_core clk_fab clk_fab clk_core clk_core clk_link clk_link clk_core} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000000 -endpoint_path_count 1]
  set registers {}
  set differences {}
  set worst_pair ""
  set other 0
  foreach end $ends {
    set clock_pin [get_property $end endpoint_clock_pin]
    set capture_name [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "" : [get_full_name $clock_pin]}]
    if {$capture_name eq "" || ![dict exists $sinks $capture $capture_name]} {
      incr other
      continue
    }
    dict set registers $capture_name 1
    set capture_time [lindex [dict get $sinks $capture $capture_name] 0]
    foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat -trace_arcs enabled] {
      set launch_name [get_full_name $start]
      if {![dict exists $sinks $launch $launch_name]} continue
      set difference [expr {($capture_time - [lindex [dict get $sinks $launch $launch_name] 0]) * 1e12}]
      lappend differences $difference
      if {$worst_pair eq "" || abs($difference) > abs([lindex $worst_pair 0])} {
        set worst_pair [list $difference $launch_name $capture_name]
      }
    }
  }
  dict for {name unused} $registers { lappend crossing($capture) $name }
  set direction "$launch to $capture"
  if {![llength $differences]} {
    puts $report [format "%-20s %9d %9d %7d" $direction [llength $ends] [dict size $registers] 0]
    set pair_skew($direction) ""
    continue
  }
  lassign [span $differences] low high
  set over 0
  foreach difference $differences { if {abs($difference) > $crossing_skew_target} { incr over } }
  puts $report [format "%-20s %9d %9d %7d %9.1f %9.1f %11d" $direction [llength $ends] [dict size $registers] \
    [llength $differences] $low $high $over]
  puts $report "  largest [format %.1f [lindex $worst_pair 0]] ps from [lindex $worst_pair 1] to [lindex $worst_pair 2]"
  if {$other} { puts $report "  $other endpoints at clock gates or ports left out" }
  set pair_skew($direction) [expr {max(abs($low), abs($high))}]
}

puts $report "\nskew over the registers that capture from another of clk_core, clk_fab and clk_link (ps)\n"
foreach clock {clk_core clk_fab clk_link} {
  if {![llength $crossing($clock)]} {
    set crossing_skew($clock) ""
    puts $report [format "%-10s %7d" $clock 0]
    continue
  }
  set values {}
  foreach name $crossing($clock) { lappend values [lindex [dict get $sinks $clock $name] 0] }
  lassign [span $values] low high
  set crossing_skew($clock) [expr {($high - $low) * 1e12}]
  puts $report [format "%-10s %7d %9s %9s %9s" $clock [llength $values] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
}
close $report

# verdicts
set parts {}
foreach clock {clk_core clk_fab clk_link} {
  set bar [expr {$clock eq "clk_core" ? $core_insertion_max : $divided_insertion_max}]
  if {$insertion($clock) eq ""} {
    lappend insertion_reasons "no arrival for $clock"
    lappend parts "$clock -"
    continue
  }
  lappend parts [format "%s %.1f ps" $clock $insertion($clock)]
  if {$insertion($clock) > $bar} { lappend insertion_reasons "$clock above $bar ps" }
}
verdict "insertion_delay $corner" "[join $parts {, }] (limits $core_insertion_max, $divided_insertion_max and $divided_insertion_max ps)" $insertion_reasons

set parts {}
foreach clock $clocks {
  if {$skew($clock) eq ""} continue
  lappend parts [format "%s %.1f ps" $clock $skew($clock)]
  if {$skew($clock) > $skew_max} { lappend skew_reasons "$clock above $skew_max ps" }
}
foreach clock {clk_core clk_fab clk_link} {
  if {$crossing_skew($clock) eq ""} {
    lappend skew_reasons "no crossing register on $clock"
    continue
  }
  lappend parts [format "%s crossing registers %.1f ps" $clock $crossing_skew($clock)]
  if {$crossing_skew($clock) > $skew_max} { lappend skew_reasons "$clock crossing registers above $skew_max ps" }
}
foreach divided {clk_fab clk_link} {
  set worst ""
  foreach direction [list "clk_core to $divided" "$divided to clk_core"] {
    if {$pair_skew($direction) eq ""} {
      lappend skew_reasons "no register pair $direction"
      continue
    }
    if {$worst eq "" || $pair_skew($direction) > $worst} { set worst $pair_skew($direction) }
  }
  if {$worst eq ""} continue
  lappend parts [format "clk_core and %s at crossing pairs %.1f ps" $divided $worst]
  if {$worst > $crossing_skew_max} { lappend skew_reasons "clk_core and $divided above $crossing_skew_max ps at crossing pairs" }
}
verdict "skew_across_hierarchy $corner" "[join $parts {, }] (limits $skew_max ps, $crossing_skew_max ps at crossings, target $crossing_skew_target ps)" $skew_reasons
puts "clock figures in $report_file ([elapsed])"
