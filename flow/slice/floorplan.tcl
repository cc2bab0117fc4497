# outline from the synthesized cell area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# Scan swaps the flip-flops for wider scan flip-flops after the floorplan
# (flow/common/scan.tcl), so their area is counted here as it will be.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[123]_ASAP7_75t_[RLS]+)$} [$master getName] -> suffix]} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set scan_master [$db findMaster SDFH$suffix]
      set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $micron / $micron}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
  }
}
puts [format "slice outline: %.1f um2 of cells, %.1f um2 more with scan" $cell_area $scan_growth]
set cell_area [expr {$cell_area + $scan_growth}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# the long side runs north-south, as the slices stand four high in each column
set core_area [expr {$cell_area * 100.0 / $::env(SLICE_UTILIZATION)}]
set aspect $::env(SLICE_ASPECT_RATIO)
set rows [expr {int(round(sqrt($core_area * $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# the margin is a whole number of rows and sites, so rows and tracks share the die origin
set margin $::env(SLICE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "slice outline: cell area %.1f um2, core %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $cell_area $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
