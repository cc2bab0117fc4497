foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design rab_top
read_sdc constraints/rab_top_func.sdc

# parasitics
set slices [get_cells -filter "ref_name == rab_slice" *]
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}
# clocks propagated with parasitics, ideal without
if {$::env(POWER_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

read_saif -scope rab_top $::env(POWER_SAIF)
report_activity_annotation
report_power

# leaf instances by level and kind, in watts
set scene [sta::cmd_scene]
set counts {}
set sums {}
foreach inst [sta::network_leaf_instances] {
  set master [get_name [$inst liberty_cell]]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    set kind register
  } else {
    set kind logic
  }
  set level [expr {[string match u_slice*/* [get_full_name $inst]] ? "slices" : "top"}]
  dict incr counts "$level $kind"
  lassign [sta::instance_power $inst $scene] internal switching leakage
  foreach column {internal switching leakage} {
    set key "$level $kind $column"
    set value [set $column]
    dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $value : $value}]
  }
}

set out [open $::env(POWER_TABLE) w]
puts $out "level\tkind\tcells\tinternal\tswitching\tleakage"
foreach key [lsort [dict keys $counts]] {
  lassign $key level kind
  set row [list $level $kind [dict get $counts $key]]
  foreach column {internal switching leakage} {
    lappend row [dict get $sums "$key $column"]
  }
  puts $out [join $row \t]
}
close $out
