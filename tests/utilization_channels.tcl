set name utilization_channels

proc verdict {pass figure {reason ""}} {
  if {$pass} {
    puts "PASS $::name $figure"
    exit 0
  }
  puts "FAIL $::name $figure $reason"
  exit 1
}

proc setting {key default} {
  if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} {
    return [string trim $::env($key)]
  }
  return $default
}

proc number {key default} {
  set value [setting $key $default]
  if {![string is double -strict $value]} {
    verdict 0 - "($key must be a number, not '$value')"
  }
  return $value
}

proc physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]
}

# area of a union of boxes
proc union_area {rects} {
  if {![llength $rects]} { return 0.0 }
  set xs {}
  set ys {}
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xm [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set ym [expr {($ya + $yb) / 2.0}]
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# length of lo..hi outside the cuts
proc interval_left {lo hi cuts} {
  set parts [list [list $lo $hi]]
  foreach cut $cuts {
    lassign $cut c0 c1
    set next {}
    foreach part $parts {
      lassign $part p0 p1
      if {$c1 <= $p0 || $c0 >= $p1} {
        lappend next $part
        continue
      }
      if {$c0 > $p0} { lappend next [list $p0 $c0] }
      if {$c1 < $p1} { lappend next [list $c1 $p1] }
    }
    set parts $next
  }
  set length 0.0
  foreach part $parts {
    set length [expr {$length + [lindex $part 1] - [lindex $part 0]}]
  }
  return $length
}

proc is_strip {a b} {
  foreach pair [setting CHANNEL_STRIPS {u_slice*|u_stage_out* u_slice*|u_prdt_cache*}] {
    lassign [split $pair |] first second
    if {([string match $first $a] && [string match $second $b]) || ([string match $first $b] && [string match $second $a])} {
      return 1
    }
  }
  return 0
}

proc main {} {
  # settings
  if {[setting ODB ""] eq ""} {
    verdict 0 - "(set ODB to a database path)"
  }
  set path [setting ODB ""]
  if {![file readable $path]} {
    verdict 0 - "(no database at $path)"
  }
  if {[setting UTIL_MAX ""] eq ""} {
    verdict 0 - "(set UTIL_MAX to the utilization bar in percent)"
  }
  set util_max [number UTIL_MAX ""]
  set channel_max [number CHANNEL_MAX 12]
  set halo_x [number MACRO_HALO_X 2]
  set halo_y [number MACRO_HALO_Y 2]

  # core
  read_db $path
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / $unit}]
  set cy0 [expr {[$core yMin] / $unit}]
  set cx1 [expr {[$core xMax] / $unit}]
  set cy1 [expr {[$core yMax] / $unit}]
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  if {$core_area <= 0} {
    verdict 0 - "(the core of $path is empty)"
  }

  # cells and macros
  set cell_area 0.0
  set cells 0
  set physical 0
  set macros {}
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![$inst isPlaced]} {
        verdict 0 - "(macro [$inst getName] is not placed)"
      }
      set box [$inst getBBox]
      set bounds [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
      lappend macros [list [$inst getName] [$master getName] {*}$bounds]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set hx0 [expr {[$halo xMin] / $unit}]
        set hy0 [expr {[$halo yMin] / $unit}]
        set hx1 [expr {[$halo xMax] / $unit}]
        set hy1 [expr {[$halo yMax] / $unit}]
      } else {
        lassign [list $halo_x $halo_y $halo_x $halo_y] hx0 hy0 hx1 hy1
      }
      lassign $bounds x0 y0 x1 y1
      set grown [list [expr {max($cx0, $x0 - $hx0)}] [expr {max($cy0, $y0 - $hy0)}] \
                   [expr {min($cx1, $x1 + $hx1)}] [expr {min($cy1, $y1 + $hy1)}]]
      if {[lindex $grown 0] < [lindex $grown 2] && [lindex $grown 1] < [lindex $grown 3]} {
        lappend blocked $grown
      }
    } elseif {[physical_only $master]} {
      incr physical
    } else {
      incr cells
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
    }
  }

  # utilization
  set macro_area [union_area $blocked]
  set free [expr {$core_area - $macro_area}]
  if {$free <= 0} {
    verdict 0 - "(the macros and halos cover the core)"
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($unit * $unit)}]
  }
  set utilization [expr {100.0 * $cell_area / $free}]
  puts [format "design %s: core %.3f x %.3f um (%.1f um2) at (%.3f, %.3f)" [$block getName] \
          [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $core_area $cx0 $cy0]
  puts [format "cells: %d functional, %.1f um2 (%d physical-only left out); macros: %d, %.1f um2 with halos in the core" \
          $cells $cell_area $physical [llength $macros] $macro_area]
  puts [format "utilization: %.2f%% of the core less macros and halos (%.1f um2); %s of the rows (%.1f um2)" \
          $utilization $free \
          [expr {$row_area > 0 ? [format "%.2f%%" [expr {100.0 * $cell_area / $row_area}]] : "none"}] $row_area]

  # channels between macros
  set epsilon 1e-6
  set judged 0
  set widest_name ""
  set widest -1.0
  set wide {}
  set overlaps {}
  set channels {}
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $macros $i] an am ax0 ay0 ax1 ay1
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} continue
      lassign [lindex $macros $j] bn bm bx0 by0 bx1 by1
      # overlapping macros
      if {$i < $j && $ax0 < $bx1 - $epsilon && $bx0 < $ax1 - $epsilon && $ay0 < $by1 - $epsilon && $by0 < $ay1 - $epsilon} {
        lappend overlaps "$an and $bn"
      }
      foreach axis {x y} {
        if {$axis eq "x"} {
          # b east of a
          set gap [expr {$bx0 - $ax1}]
          set lo [expr {max($ay0, $by0)}]
          set hi [expr {min($ay1, $by1)}]
          set near $ax1
          set far $bx0
        } else {
          # b north of a
          set gap [expr {$by0 - $ay1}]
          set lo [expr {max($ax0, $bx0)}]
          set hi [expr {min($ax1, $bx1)}]
          set near $ay1
          set far $by0
        }
        if {$gap < -$epsilon || $hi - $lo <= $epsilon} continue

        # macros between them
        set cuts {}
        foreach other $macros {
          lassign $other cn cm ox0 oy0 ox1 oy1
          if {$cn eq $an || $cn eq $bn} continue
          if {$axis eq "x"} {
            if {$ox0 < $far && $ox1 > $near} { lappend cuts [list $oy0 $oy1] }
          } else {
            if {$oy0 < $far && $oy1 > $near} { lappend cuts [list $ox0 $ox1] }
          }
        }
        set length [interval_left $lo $hi $cuts]
        if {$length <= $epsilon} continue

        # openings and strips not judged
        set gap [expr {max(0.0, $gap)}]
        set strip [is_strip $an $bn]
        set opening [expr {$length < $gap - $epsilon}]
        if {$opening} {
          set kind "opening, not judged"
        } elseif {$strip} {
          set kind "strip, not judged"
        } elseif {$gap > $channel_max + $epsilon} {
          set kind "OVER $channel_max um"
        } else {
          set kind "ok"
        }
        lappend channels [list $gap [format "  %-32s %-6s %-32s %8.3f um wide, facing over %8.3f um  %s" \
          $an [expr {$axis eq "x" ? "east" : "north"}] $bn $gap $length $kind]]
        if {!$strip && !$opening} {
          incr judged
          if {$gap > $widest} {
            set widest $gap
            set widest_name "$an | $bn"
          }
          if {$gap > $channel_max + $epsilon} {
            lappend wide [format "%s | %s %.3f um" $an $bn $gap]
          }
        }
      }
    }
  }
  puts "channels between macros ([llength $channels]; first named is west or south):"
  foreach c [lsort -real -decreasing -index 0 $channels] {
    puts [lindex $c 1]
  }

  # macro to core edge
  set edges {}
  foreach m $macros {
    lassign $m an am ax0 ay0 ax1 ay1
    foreach side {west east south north} {
      switch $side {
        west  { set gap [expr {$ax0 - $cx0}]; set lo $ay0; set hi $ay1 }
        east  { set gap [expr {$cx1 - $ax1}]; set lo $ay0; set hi $ay1 }
        south { set gap [expr {$ay0 - $cy0}]; set lo $ax0; set hi $ax1 }
        north { set gap [expr {$cy1 - $ay1}]; set lo $ax0; set hi $ax1 }
      }
      set cuts {}
      foreach other $macros {
        lassign $other cn cm ox0 oy0 ox1 oy1
        if {$cn eq $an} continue
        switch $side {
          west  { set between [expr {$ox1 <= $ax0 + $epsilon}]; set span [list $oy0 $oy1] }
          east  { set between [expr {$ox0 >= $ax1 - $epsilon}]; set span [list $oy0 $oy1] }
          south { set between [expr {$oy1 <= $ay0 + $epsilon}]; set span [list $ox0 $ox1] }
          north { set between [expr {$oy0 >= $ay1 - $epsilon}]; set span [list $ox0 $ox1] }
        }
        if {$between} { lappend cuts $span }
      }
      set length [interval_left $lo $hi $cuts]
      if {$length <= $epsilon} continue
      lappend edges [list $gap [format "  %-32s %-5s core edge %8.3f um, over %8.3f um%s" $an $side $gap $length \
        [expr {$length < $gap - $epsilon ? "  (opening)" : ""}]]]
    }
  }
  puts "macro to core edge ([llength $edges], reported only):"
  foreach e [lsort -real -index 0 $edges] {
    puts [lindex $e 1]
  }

  # verdict
  set channel_text [expr {$judged ? [format "widest channel between macros %.3f um (%s) of %d judged" $widest $widest_name $judged] : "no channels between macros"}]
  set figure [format "%.2f%% utilization (bar %s%%); %s (bar %s um)" $utilization $util_max $channel_text $channel_max]
  set reasons {}
  if {[llength $overlaps]} {
    lappend reasons "macros overlap: [join $overlaps {, }]"
  }
  if {$utilization > $util_max} {
    lappend reasons [format "utilization above %s%%" $util_max]
  }
  if {[llength $wide]} {
    lappend reasons "channels over $channel_max um: [join $wide {, }]"
  }
  verdict [expr {![llength $reasons]}] $figure "([join $reasons {; }])"
}

if {[catch main message]} {
  verdict 0 - "(error: [lindex [split $message \n] 0])"
}
