# Cells of the platform's list not to use, brought in by a repair on the routed database.
#
# Compares two databases of one block, before and after a repair session (flow/common/eco.tcl),
# and lists every cell that is new or has a new master matching a pattern of DONT_USE, unless
# its name and master match a pair name:master of ALLOW (hold*:HB* for the hold repair's delay
# cells, in the sessions that free them). BEFORE and AFTER name the databases. Ends with PASS
# or FAIL (tests/README.rst).
set name eco_cells
source [file join [file dirname [file normalize [info script]]] .. flow common eco_cells.tcl]

proc verdict {pass figure {reason ""}} {
  if {$pass} {
    puts "PASS $::name $figure"
    exit 0
  }
  puts "FAIL $::name $figure $reason"
  exit 1
}

foreach var {BEFORE AFTER DONT_USE} {
  if {![info exists ::env($var)] || [string trim $::env($var)] eq ""} {
    verdict 0 - "(set BEFORE, AFTER and DONT_USE; ALLOW may be empty)"
  }
}
set allowed {}
if {[info exists ::env(ALLOW)]} {
  foreach entry $::env(ALLOW) {
    set pair [split $entry :]
    if {[llength $pair] != 2} {
      verdict 0 - "(ALLOW entry $entry is not name:master)"
    }
    lappend allowed $pair
  }
}

proc load_block {path} {
  if {![file readable $path]} {
    verdict 0 - "(cannot read $path)"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    verdict 0 - "($path holds no design)"
  }
  return [list $db [$chip getBlock]]
}

lassign [load_block $::env(BEFORE)] db_before block_before
set insts_before [dict create]
foreach inst [$block_before getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName]]
}
set count_before [dict size $insts_before]
odb::dbDatabase_destroy $db_before

lassign [load_block $::env(AFTER)] db_after block_after
set count_after [llength [$block_after getInsts]]
set found [eco_forbidden_cells $insts_before $block_after $::env(DONT_USE) $allowed]
puts "$name: $count_before cells before, $count_after after"
if {[llength $found]} {
  puts "$name: [llength $found] new or resized cells on the list not to use: [eco_forbidden_summary $found]"
  foreach entry [lrange $found 0 9] {
    puts "  $entry"
  }
  verdict 0 [llength $found] "cells of DONT_USE brought in"
}
verdict 1 0
