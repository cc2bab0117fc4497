# The divided clocks' source chains, kept as built by the repair on the routed database.
#
# The chain from each divider register to its clock multiplexer in the clock generator
# (flow/top/clock_source.tcl: the buffers and inverters walked back from the multiplexer's A1)
# is not a clock net in the database, and a repair that treats it as data delays the clock
# that it feeds: top_eco's hold repair put HB4xp67 cells on clk_fab's chain. Compares the
# chains of BEFORE (the routed database ahead of the repairs) and AFTER (a later database of
# the same top), cell by cell with their masters, and fails on any difference, a chain missing
# from either, or a database without chains. Ends with PASS or FAIL (tests/README.rst).
set name clock_source
source [file join [file dirname [file normalize [info script]]] .. flow top clock_source.tcl]

proc verdict {pass figure {reason ""}} {
  if {$pass} {
    puts "PASS $::name $figure"
    exit 0
  }
  puts "FAIL $::name $figure $reason"
  exit 1
}

foreach var {BEFORE AFTER} {
  if {![info exists ::env($var)] || [string trim $::env($var)] eq ""} {
    verdict 0 - "(set BEFORE and AFTER)"
  }
}

proc chains_of {path} {
  if {![file readable $path]} {
    verdict 0 - "(cannot read $path)"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    verdict 0 - "($path holds no design)"
  }
  set result [dict create]
  if {[catch {clock_source_chains [$chip getBlock]} chains]} {
    verdict 0 - "($path: $chains)"
  }
  foreach chain $chains {
    dict set result [[lindex $chain 0] getName] [clock_source_describe $chain]
  }
  odb::dbDatabase_destroy $db
  if {[dict size $result] == 0} {
    verdict 0 - "($path has no divided clock's source chain)"
  }
  return $result
}

set before [chains_of $::env(BEFORE)]
set after [chains_of $::env(AFTER)]
set differ 0
foreach mux [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set was [expr {[dict exists $before $mux] ? [dict get $before $mux] : "(none)"}]
  set now [expr {[dict exists $after $mux] ? [dict get $after $mux] : "(none)"}]
  puts "$name: $mux before: [join $was { }]"
  if {$was ne $now} {
    puts "$name: $mux after:  [join $now { }]"
    incr differ
  }
}
if {$differ} {
  verdict 0 $differ "chains changed"
}
verdict 1 0
