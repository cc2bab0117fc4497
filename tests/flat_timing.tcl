proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set checks [setting FLAT_CHECKS [expr {$mode eq "func" ? "timing clocks" : "timing"}]]
set out_dir [setting FLAT_OUT build/flat_timing]
set kit [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set slack_min [setting SLACK_MIN 0]
set started [clock seconds]
set failed 0
set given {}

proc verdict {name figure reasons} {
  lappend ::given $name
  if {[llength $reasons]} {
    puts "FAIL $name $figure ([join $reasons {, }])"
    set ::failed 1
  } else {
    puts "PASS $name $figure"
  }
}

# every check that was asked for and has no verdict yet fails
proc fail_rest {reason} {
  set names {}
  if {"timing" in $::checks} { lappend names "flat_timing $::mode $::corner" }
  if {"clocks" in $::checks} { lappend names "insertion_delay $::corner" "skew_across_hierarchy $::corner" }
  foreach name $names {
    if {$name ni $::given} { verdict $name - [list $reason] }
  }
}

proc stop {reason} {
  fail_rest $reason
  exit 1
}

proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }
proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

# inputs
if {$mode ni {func shift}} { stop "MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { stop "CORNER is $corner, not SS or FF" }
if {![string is double -strict $slack_min]} { stop "SLACK_MIN is not a number" }
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { stop "$name names no readable file" }
  set input($name) $::env($name)
}
set sdc_file [setting SDC constraints/rab_top_$mode.sdc]
if {![file readable $sdc_file]} { stop "no constraints at $sdc_file" }
file mkdir $out_dir

# liberty
# the files of the platform's WC_ and BC_NLDM_LIB_FILES in all three flavors, as the flow maps
# to them; the kit holds a later SIMPLE RVT FF file that the flow does not read
suppress_msg 1212
set libraries {}
foreach flavor {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$date.lib*]
    if {[llength $found] != 1} { stop "[llength $found] Liberty files for $family ${flavor}VT $corner in $kit" }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $kit/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  if {[catch {read_liberty $library} message]} { stop "cannot read $library: $message" }
}

# netlists
# fill, decap and tap cells have no Liberty and become black boxes, which must have no pins
suppress_msg 198
suppress_msg 199
foreach name {TOP_NETLIST SLICE_NETLIST} {
  if {[catch {read_verilog $input($name)} message]} { stop "cannot read $input($name): $message" }
}
if {[catch {link_design rab_top} message] || [catch {get_cells u_slice0}]} { stop "rab_top does not link: $message" }

foreach index {0 1 2 3 4 5 6 7} {
  set slice [get_cells -quiet u_slice$index]
  if {$slice eq "" || [$slice is_leaf]} { stop "u_slice$index is not a linked rab_slice" }
}

set instances 0
set physical 0
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr instances
  if {[$instance liberty_cell] ne "NULL"} continue
  set pins [$instance pin_iterator]
  if {[$pins has_next]} {
    lappend black_boxes "[get_full_name $instance] ([[$instance cell] name])"
  } else {
    incr physical
  }
  $pins finish
}
if {[llength $black_boxes]} { stop "[llength $black_boxes] connected cells without Liberty, first [lindex $black_boxes 0]" }
puts "linked rab_top: $instances leaf instances, $physical physical-only cells without pins ([elapsed])"

# parasitics
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$status} { stop "cannot read $file: $message" }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} { stop "[llength $warnings] warnings reading $file, first: [lindex $warnings 0]" }
}

read_parasitics $input(TOP_SPEF)
foreach index {0 1 2 3 4 5 6 7} { read_parasitics $input(SLICE_SPEF) -path u_slice$index }
puts "parasitics read ([elapsed])"

# constraints, in their sign-off branch and against the propagated clocks
# the SDC sets its port loads before its first timing update, which is what OpenSTA needs
# to count them with parasitics already read; a load changed later is ignored
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} { stop "cannot read $sdc_file: $message" }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}
# in shift, test_mode's case analysis moves off the clock gates' SE pins, where OpenSTA would
# otherwise stop every rising edge and leave the gated registers untimed
# (flow/common/free_test_enable.tcl)
if {$mode eq "shift"} {
  source [file join [file dirname [file normalize [info script]]] .. flow common free_test_enable.tcl]
  if {[catch {free_test_enable test_mode} result]} { stop $result }
  lassign $result gates held
  puts "test_mode holds $held pins; $gates clock gates' SE pins left free"
}
puts "constraints read ([elapsed])"

# annotation
# a driver without parasitics is allowed only where nothing loads it
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return -1 }
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr count }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set section ""
foreach line [split [string trimright $annotation] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
  if {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { stop "unread line of report_parasitic_annotation: $line" }
  if {$section eq "partially unannotated"} {
    lappend unannotated "$name (in part)"
  } elseif {[loaded $name] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
set annotation_reasons {}
if {[llength $unannotated]} {
  lappend annotation_reasons "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
puts "parasitics on every loaded driver but [llength $unannotated]; $unloaded drivers without loads and without parasitics"

# timing
if {"timing" in $checks && [catch {
  set report_file $out_dir/flat_timing_${mode}_$corner.rpt
  close [open $report_file w]
  set report [open $report_file a]
  puts $report "flat timing of rab_top, mode $mode, corner $corner"
  foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} { puts $report "$name $input($name)" }
  puts $report "constraints $sdc_file"
  puts $report "Liberty [join $libraries "\n        "]"
  puts $report "$instances leaf instances, [llength $unannotated] loaded drivers without parasitics\n"

  foreach side {max min} {
    set worst($side) [sta::worst_slack_cmd $side]
    set total($side) [sta::total_negative_slack_cmd $side]
  }
  puts "timed ([elapsed])"
  set reasons $annotation_reasons

  # unclocked registers and unconstrained endpoints, bar the forwarded clocks' own ports
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] { dict set clock_sources [get_full_name $source] 1 }
  }
  sta::redirect_string_begin
  check_setup -verbose -no_clock -unconstrained_endpoints
  set setup_text [sta::redirect_string_end]
  set kind ""
  foreach line [split [string trimright $setup_text] \n] {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (unclocked|unconstrained)} $line -> kind]} continue
    if {$kind eq "" || ![regexp {^  (\S+)$} $line -> name]} { stop "unread line of check_setup: $line" }
    if {$kind eq "unconstrained" && [dict exists $clock_sources $name]} continue
    lappend loose($kind) $name
  }
  foreach kind {unclocked unconstrained} {
    if {![info exists loose($kind)]} continue
    set what [expr {$kind eq "unclocked" ? "register clock pins without a clock" : "unconstrained endpoints"}]
    lappend reasons "[llength $loose($kind)] $what, first [lindex $loose($kind) 0]"
    puts $report "$what ([llength $loose($kind)], the first thousand listed):\n  [join [lrange $loose($kind) 0 999] "\n  "]\n"
  }

  # every endpoint's worst path, by where it starts and ends
  set groups {top {top to slice} {slice to top} {inside a slice} {slice to slice}}
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 1 0 1 1 1 0 0
  sta::set_report_path_digits 1

  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach group $groups {
      set count($group) 0
      set violations($group) 0
      set negative($group) 0.0
      set least($group) {}
    }
    foreach index {0 1 2 3 4 5 6 7} {
      set slice_count($index) 0
      set slice_least($index) ""
    }

    set ends [find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set from_slice [expr {[regexp {^u_slice(\d)/} $from -> index] ? $index : ""}]
      set to_slice [expr {[regexp {^u_slice(\d)/} $to -> index] ? $index : ""}]
      if {$from_slice eq "" && $to_slice eq ""} {
        set group top
      } elseif {$from_slice eq ""} {
        set group {top to slice}
      } elseif {$to_slice eq ""} {
        set group {slice to top}
      } elseif {$from_slice eq $to_slice} {
        set group {inside a slice}
      } else {
        set group {slice to slice}
      }
      incr count($group)
      if {$slack < 0} {
        incr violations($group)
        set negative($group) [expr {$negative($group) + $slack}]
      }
      if {$least($group) eq "" || $slack < [lindex $least($group) 0]} { set least($group) [list $slack $end] }
      if {$to_slice ne ""} {
        incr slice_count($to_slice)
        if {$slice_least($to_slice) eq "" || $slack < $slice_least($to_slice)} { set slice_least($to_slice) $slack }
      }
    }

    puts "$check endpoints grouped ([elapsed])"
    puts $report "$check: worst slack [ps $worst($side)] ps, total negative slack [ps $total($side)] ps over [llength $ends] endpoints\n"
    puts $report [format "%-16s %10s %12s %10s %12s" "worst path" endpoints "worst (ps)" violating "TNS (ps)"]
    set sum 0.0
    set lowest ""
    foreach group $groups {
      set figure [expr {$count($group) ? [format %.1f [lindex $least($group) 0]] : "-"}]
      puts $report [format "%-16s %10d %12s %10d %12.1f" $group $count($group) $figure $violations($group) $negative($group)]
      set sum [expr {$sum + $negative($group)}]
      if {$count($group) && ($lowest eq "" || [lindex $least($group) 0] < $lowest)} { set lowest [lindex $least($group) 0] }
    }
    puts $report "\n[format "%-10s %10s %12s" "slice" endpoints "worst (ps)"]"
    foreach index {0 1 2 3 4 5 6 7} {
      puts $report [format "%-10s %10d %12s" u_slice$index $slice_count($index) [expr {$slice_count($index) ? [format %.1f $slice_least($index)] : "-"}]]
    }
    puts $report ""
    set sizes [lsort -unique [lmap index {0 1 2 3 4 5 6 7} { set slice_count($index) }]]
    if {[llength $sizes] > 1} { puts "note: the slices differ in timed $check endpoints ([join $sizes {, }])" }

    # the groups must account for the whole design
    foreach group {top {top to slice} {slice to top} {inside a slice}} {
      if {$count($group) == 0} { lappend reasons "no $check endpoint whose worst path is $group" }
    }
    if {$lowest eq "" || abs($lowest - $worst($side) * 1e12) > 0.05 || abs($sum - $total($side) * 1e12) > 0.5 + 1e-6 * abs($sum)} {
      lappend reasons "the $check endpoints ([llength $ends]) do not add up to the worst and total slack"
    }
    if {$worst($side) > 1e20} { lappend reasons "no constrained $check path" }

    flush $report
    foreach group $groups {
      if {$least($group) eq ""} continue
      puts $report "worst $check path, $group"
      flush $report
      sta::redirect_file_append_begin $report_file
      sta::report_path_end [lindex $least($group) 1]
      sta::redirect_file_end
      puts $report ""
    }
  }
  close $report

  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst($side) * 1e12 < $slack_min} { lappend reasons "$check slack below $slack_min ps" }
  }
  set figure [format "setup WNS %s ps TNS %s ps hold WNS %s ps TNS %s ps" \
    [ps $worst(max)] [ps $total(max)] [ps $worst(min)] [ps $total(min)]]
  puts "paths in $report_file ([elapsed])"
  verdict "flat_timing $mode $corner" $figure $reasons
} message]} {
  fail_rest "error: [lindex [split $message \n] 0]"
}

# clock trees, in the same session
if {"clocks" in $checks} {
  if {$mode ne "func"} {
    verdict "insertion_delay $corner" - [list "the clock limits apply in func, not $mode"]
    verdict "skew_across_hierarchy $corner" - [list "the clock limits apply in func, not $mode"]
  } elseif {[catch {
    set ::flat_session 1
    source [file join [file dirname [info script]] clock_tree.tcl]
  } message]} {
    fail_rest "error: [lindex [split $message \n] 0]"
  }
}

puts "done ([elapsed])"
exit $failed
