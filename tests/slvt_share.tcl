set name slvt_share

proc verdict {pass figure {reason ""}} {
  if {$pass} {
    puts "PASS $::name $figure"
    exit 0
  }
  puts "FAIL $::name $figure $reason"
  exit 1
}

# settings
if {![info exists ::env(ODB)] || [string trim $::env(ODB)] eq ""} {
  verdict 0 - "(set ODB to a database path)"
}
set bar 32.0
if {[info exists ::env(SLVT_MAX)] && $::env(SLVT_MAX) ne ""} {
  set bar $::env(SLVT_MAX)
  if {![string is double -strict $bar]} {
    verdict 0 - "(SLVT_MAX is not a number: $bar)"
  }
}

proc physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]
}

# counts by flavor
proc count_database {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    verdict 0 - "(cannot read $path: $message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    verdict 0 - "(no block in $path)"
  }
  set block [$chip getBlock]

  array set n {SL 0 L 0 R 0 other 0 physical 0 macro 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "BLOCK" || [string match PAD* [$master getType]]} {
      incr n(macro)
    } elseif {[physical_only $master]} {
      incr n(physical)
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      incr n($flavor)
    } else {
      incr n(other)
    }
  }

  set result [list [$block getName] [array get n]]
  odb::dbDatabase_destroy $db
  return $result
}

proc main {} {
  global bar

  # databases, each with its copies
  array set total {SL 0 L 0 R 0 other 0 physical 0 macro 0}
  foreach entry [string trim $::env(ODB)] {
    set copies 1
    set path $entry
    regexp {^(.*)\*(\d+)$} $entry -> path copies
    if {![file readable $path]} {
      verdict 0 - "(no database at $path)"
    }
    lassign [count_database $path] block counts
    array set n $counts
    set functional [expr {$n(SL) + $n(L) + $n(R) + $n(other)}]
    puts [format "%s (%s) x%d: %d functional cells: SLVT %d, LVT %d, RVT %d, other %d (%.2f%% SLVT); left out: %d physical-only, %d macros" \
      $path $block $copies $functional $n(SL) $n(L) $n(R) $n(other) \
      [expr {$functional ? 100.0 * $n(SL) / $functional : 0.0}] $n(physical) $n(macro)]
    foreach key [array names total] {
      incr total($key) [expr {$copies * $n($key)}]
    }
  }

  # share
  set functional [expr {$total(SL) + $total(L) + $total(R) + $total(other)}]
  if {$functional == 0} {
    verdict 0 0 "(no functional standard cells)"
  }
  set share [expr {100.0 * $total(SL) / $functional}]
  set figure [format "%.2f%% SLVT (%d of %d functional cells; LVT %d, RVT %d, other %d; bar %s%%)" \
    $share $total(SL) $functional $total(L) $total(R) $total(other) $bar]
  verdict [expr {$share <= $bar}] $figure [format "(above the %s%% bar)" $bar]
}

if {[catch main message]} {
  verdict 0 - "(error: [lindex [split $message \n] 0])"
}
