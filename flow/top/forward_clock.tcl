# Forwarded clocks from the trees. The tree step leaves each forwarded clock's port buffer on
# its clock's root, ahead of the spine, so the neighbor would see every edge about one insertion
# delay before the port registers do. Each port buffer is moved onto a net of that clock's tree
# near the port, and delay buffers go between until the port sees the clock when the port
# registers do on average, since the port budgets count from the port (constraints/rab_top_func.sdc).
# FORWARD_CLOCKS lists port:clock:pattern, the pattern naming the ports timed to it.
namespace eval forward {}

proc forward::pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc forward::arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc forward::mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [forward::arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

proc forward::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc forward::distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
set forwarded [dict create]

foreach entry $::env(FORWARD_CLOCKS) {
  lassign [split $entry :] port clock pattern

  # port buffer
  set port_net [[$block findBTerm $port] getNet]
  set port_driver [forward::driver $port_net]
  if {$port_driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$port_driver getInst] getMaster] getName]]} {
    error "forward clock: $port is not driven by a buffer"
  }
  set port_buffer [$port_driver getInst]
  set port_input [$port_buffer findITerm A]
  set port_pin [sta::get_port_pin [get_ports $port]]
  $port_net setSigType CLOCK

  # port registers
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set port_cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    error "forward clock: no register of $clock on the $pattern ports"
  }

  # The port buffer comes off the root before the tree is measured: its wire across the die
  # slows the root, and every register sees the clock earlier without it.
  set root_net [$port_input getNet]
  set buffer_delay [expr {[forward::arrival $port_pin] - [forward::arrival [forward::pin $port_input]]}]
  $port_input disconnect
  estimate_parasitics -placement
  set target [forward::mean $clock_pins]

  # clock nets below the clock's root through buffers and inverters, with the clock upright
  set root [[sta::sta_to_db_pin [lindex [get_property [get_clocks $clock] sources] 0]] getNet]
  set candidates {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    set driver [forward::driver $net]
    set arrival [forward::arrival [forward::pin $driver]]
    if {!$inverted && $arrival ne "" && ($net eq $root || [$net getSigType] eq "CLOCK")} {
      lappend candidates [list $net $arrival [forward::distance $driver $port_driver]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]
          && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
        lappend nets [list $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }

  # Of the nets near the port (the radius doubled until it holds one), the latest that brings
  # the clock to the port by the target with the port buffer's delay; else the earliest.
  set radius $::env(FORWARD_CLOCK_RADIUS)
  while {![llength [set near [lmap candidate $candidates {
      expr {[lindex $candidate 2] <= $radius ? $candidate : [continue]}}]]]} {
    set radius [expr {2 * $radius}]
  }
  set chosen ""
  foreach candidate [lsort -real -index 1 $near] {
    lassign $candidate net arrival
    if {$chosen eq "" || $arrival + $buffer_delay <= $target} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  puts [format "forward clock: %s from %s to %s (%.1f ps), one of %d nets within %s um" \
    $port [$root_net getName] [$chosen getName] $chosen_arrival [llength $near] $radius]
  $port_input connect $chosen
  estimate_parasitics -placement

  # delay buffers between the tree net and the port buffer, one first to learn the step
  set arrival [forward::arrival $port_pin]
  set step 0.0
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set short [expr {[forward::mean $clock_pins] - $arrival}]
    if {$short < 10.0} {
      break
    }
    set add [expr {$step > 0.0 ? max(1, int(round($short / $step))) : 1}]
    for {set stage 0} {$stage < $add} {incr stage} {
      set name ${port}_delay_[incr added]
      set buffer [odb::dbInst_create $block $delay_master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      set net [$port_input getNet]
      $port_input disconnect
      $port_input connect $delayed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$port_buffer getLocation]
      $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [forward::arrival $port_pin]
    set step [expr {max(1.0, ($arrival - $previous) / $add)}]
  }
  puts [format "forward clock: %s at %.1f ps after %d delay buffers, against %.1f ps at %d port registers of %s" \
    $port $arrival $added [forward::mean $clock_pins] [llength $clock_pins] $clock]
  dict set forwarded $port $clock_pins
}

detailed_placement
estimate_parasitics -placement
dict for {port clock_pins} $forwarded {
  puts [format "forward clock: %s at %.1f ps once placed, against %.1f ps" $port \
    [forward::arrival [sta::get_port_pin [get_ports $port]]] [forward::mean $clock_pins]]
}
