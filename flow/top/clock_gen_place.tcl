# The clock generator at the spine's south end, fixed before global placement.
#
# The clock generator's root cells (the divider's counter, the reset age and the three clock
# muxes, with any register that the clk_core port clocks directly) have clock nets on their
# outputs, which the global placer does not weigh, so it drew them to their few data loads:
# on top_route2's placement the fab and link muxes and the counter stood in the west strip at
# y = 306 um and the core mux at x = 59 um, while the clk_core pin is at the spine's south end
# (x = 172 um), so clk_fab left a root 300 um from its pin and 300 um from the slices'
# clock pins at the spine. Here they are set in a block of rows in the south channel, centred
# on the clk_core pin and held fixed (FIRM), as the architecture's floorplan puts them.
#
# CLOCK_GEN_PATTERNS   instance name patterns of the clock generator's root cells
# CLOCK_GEN_PORT       the port whose net's direct loads join the block
# CLOCK_GEN_COLUMNS    cells in each row of the block
# CLOCK_GEN_PITCH      distance between the cells' origins in a row, um
# CLOCK_GEN_HALO       space kept clear around each macro, um

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port [$block findBTerm $::env(CLOCK_GEN_PORT)]
if {$port eq "NULL"} {
  error "clock_gen_place: no port $::env(CLOCK_GEN_PORT)"
}
set cells [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(CLOCK_GEN_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      dict set cells [$inst getName] $inst
      break
    }
  }
}
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set cells [$inst getName] $inst
  }
}
set cells [dict values $cells]
if {[llength $cells] == 0} {
  error "clock_gen_place: no instance matches $::env(CLOCK_GEN_PATTERNS)"
}

# the block's centre: the port's pin in x, the lowest rows of the core in y
set pin_box [[lindex [$port getBPins] 0] getBBox]
set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set pitch [expr {round($::env(CLOCK_GEN_PITCH) * $dbu)}]
set columns $::env(CLOCK_GEN_COLUMNS)
set x_start [expr {$centre_x - $columns * $pitch / 2}]

# fixed objects already placed: taps, macros (with the flow's halo) and other fixed cells
set halo [expr {round($::env(CLOCK_GEN_HALO) * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set pad [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend fixed [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
}

proc clock_gen_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# rows from the core's south edge upwards
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $x_start && [$box xMax] > $x_start + $columns * $pitch} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

set placed {}
set index 0
foreach entry $rows {
  if {$index >= [llength $cells]} {
    break
  }
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  for {set column 0} {$column < $columns && $index < [llength $cells]} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    set inst [lindex $cells $index]
    set master [$inst getMaster]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {[$box yMin] + [$master getHeight]}]
    if {![clock_gen_free $fixed $x [$box yMin] $x1 $y1] ||
        ![clock_gen_free $placed $x [$box yMin] $x1 $y1]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    # the core root's two buffers stand in for the counter's clock-to-output, and the buffer
    # removal ahead of global placement had taken them out; the registers stay free, since
    # the timing-driven placement buffers their data nets (RSZ-3006 at a dont_touch pin)
    if {[string match BUF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    lappend placed [list $x [$box yMin] $x1 $y1]
    incr index
  }
}
if {$index < [llength $cells]} {
  error "clock_gen_place: placed $index of [llength $cells] cells"
}
puts [format "clock_gen_place: %d cells in %d rows around x %.1f um from y %.1f um: %s" \
  [llength $cells] [expr {([llength $cells] + $columns - 1) / $columns}] \
  [expr {double($centre_x) / $dbu}] [expr {double([lindex $rows 0 0]) / $dbu}] \
  [join [lsort [lmap inst $cells {$inst getName}]] {, }]]
