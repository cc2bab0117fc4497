# run alone, this loads the design through flat_timing.tcl, which sources this file again and exits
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

set insertion_reasons $annotation_reasons
set skew_reasons $annotation_reasons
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

# all_registers includes the SRAMs, whose clk pins are sinks like any register's
set candidates {}
foreach pin [all_registers -clock_pins] { dict set candidates [get_full_name $pin] $pin }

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
# data launched into the clock network (the dividers' outputs, a reset) arrives too and is skipped
proc arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (\w+)\)} $tag -> clock mark kind]} {
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (?:unclocked|\S+ [\^v]) } $tag] || [string match "*(clock*" $tag]} {
          lappend ::unread "[get_full_name $pin]: $tag"
        }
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

# arrivals are read from the timing graph, so it must be up to date
sta::worst_slack_cmd max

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
# pairs are traced in the netlist through enabled arcs, back from the data inputs of each
# divided-clock flip-flop and forward from its outputs. OpenSTA times the scan inputs in func
# too, so SI and SE and the scan lockup latches (the only latches) are left out, and so are the
# clock gates, which are no sinks.
proc owner {name} { return [string range $name 0 [expr {[string last / $name] - 1}]] }

set latches {}
foreach instance [all_registers -level_sensitive -cells] { dict set latches [get_full_name $instance] 1 }
set inputs_of {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] in {SI SE}} continue
  dict lappend inputs_of [get_full_name [$pin instance]] $pin
}
set outputs_of {}
foreach pin [all_registers -edge_triggered -output_pins] { dict lappend outputs_of [get_full_name [$pin instance]] $pin }
set core_sink_of {}
if {[dict exists $sinks clk_core]} {
  dict for {name times} [dict get $sinks clk_core] { dict set core_sink_of [owner $name] $name }
}

set pairs {}
foreach divided {clk_fab clk_link} {
  if {![dict exists $sinks $divided] || ![dict exists $sinks clk_core]} continue
  dict for {name times} [dict get $sinks $divided] {
    set instance [owner $name]
    set time [lindex $times 0]
    if {[dict exists $inputs_of $instance]} {
      foreach start [get_fanin -to [dict get $inputs_of $instance] -startpoints_only -flat -trace_arcs enabled] {
        set launch [get_full_name $start]
        if {![dict exists $sinks clk_core $launch] || [dict exists $latches [owner $launch]]} continue
        set difference [expr {($time - [lindex [dict get $sinks clk_core $launch] 0]) * 1e12}]
        dict set pairs "clk_core to $divided" "$launch $name" $difference
      }
    }
    if {[dict exists $outputs_of $instance]} {
      foreach end [get_fanout -from [dict get $outputs_of $instance] -endpoints_only -flat -trace_arcs enabled] {
        set other [owner [get_full_name $end]]
        if {![dict exists $core_sink_of $other] || [dict exists $latches $other]} continue
        if {[get_property $end lib_pin_name] in {SI SE}} continue
        set capture [dict get $core_sink_of $other]
        set difference [expr {([lindex [dict get $sinks clk_core $capture] 0] - $time) * 1e12}]
        dict set pairs "$divided to clk_core" "$name $capture" $difference
      }
    }
  }
}
puts "crossing register pairs traced ([elapsed])"

puts $report "\ncrossing register pairs between clk_core and the divided clocks (capture arrival less launch arrival, ps)\n"
puts $report [format "%-20s %9s %9s %9s %9s %9s %11s" direction launching capturing pairs min max "over target"]
foreach clock {clk_core clk_fab clk_link} { set crossing($clock) {} }
foreach direction {"clk_core to clk_fab" "clk_fab to clk_core" "clk_core to clk_link" "clk_link to clk_core"} {
  if {![dict exists $pairs $direction]} {
    puts $report [format "%-20s %9d %9d %9d" $direction 0 0 0]
    set pair_skew($direction) ""
    continue
  }
  set launching {}
  set capturing {}
  set worst_pair ""
  set over 0
  dict for {key difference} [dict get $pairs $direction] {
    lassign $key launch capture
    dict set launching $launch 1
    dict set capturing $capture 1
    if {abs($difference) > $crossing_skew_target} { incr over }
    if {$worst_pair eq "" || abs($difference) > abs([lindex $worst_pair 0])} { set worst_pair [list $difference $launch $capture] }
  }
  lappend crossing([lindex $direction end]) {*}[dict keys $capturing]
  lassign [span [dict values [dict get $pairs $direction]]] low high
  puts $report [format "%-20s %9d %9d %9d %9.1f %9.1f %11d" $direction [dict size $launching] [dict size $capturing] \
    [dict size [dict get $pairs $direction]] $low $high $over]
  puts $report "  largest [format %.1f [lindex $worst_pair 0]] ps from [lindex $worst_pair 1] to [lindex $worst_pair 2]"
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
  foreach name [lsort -unique $crossing($clock)] { lappend values [lindex [dict get $sinks $clock $name] 0] }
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
  set largest ""
  foreach direction [list "clk_core to $divided" "$divided to clk_core"] {
    if {$pair_skew($direction) eq ""} {
      lappend skew_reasons "no register pair $direction"
      continue
    }
    if {$largest eq "" || $pair_skew($direction) > $largest} { set largest $pair_skew($direction) }
  }
  if {$largest eq ""} continue
  lappend parts [format "clk_core and %s at crossing pairs %.1f ps" $divided $largest]
  if {$largest > $crossing_skew_max} { lappend skew_reasons "clk_core and $divided above $crossing_skew_max ps at crossing pairs" }
}
verdict "skew_across_hierarchy $corner" "[join $parts {, }] (limits $skew_max ps, $crossing_skew_max ps at crossings, target $crossing_skew_target ps)" $skew_reasons
puts "clock figures in $report_file ([elapsed])"
