# scan::swap follows the floorplan and scan::stitch the first global placement. A
# synchronizer's first stage keeps its plain flip-flop, so that no chain passes through it.
# A chain takes the flip-flops of one leaf clock net (a clock gate's output, or a root net)
# together and passes to the next through a lockup latch, since the tree builder balances
# separate gated nets only coarsely and a shift path between them would need hold buffers.
#
# settings from config.mk
#   SCAN_CORE_CHAINS, SCAN_RING_CHAINS  chain numbers of the clk_core and clk_ring families
#   SCAN_RING_CLOCK                     clock port of the ring family
#   SCAN_EXCLUDE                        flip-flops kept out of the chains
#   SCAN_LOCKUP                         lockup latch, transparent while its clock is low
#   SCAN_OUT_BUFFER                     driver of each scan_out port
#   SCAN_BANDS                          serpentine rows in each chain's region

namespace eval scan {
  variable swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
}

proc scan::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan::swap {} {
  variable swap_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "scan: the design has no net scan_en"
  }
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123])_(ASAP7_75t_[RLS]+)$} $master_name -> base flavor]} {
      continue
    }
    set name [$inst getName]
    if {[scan::matches $name $::env(SCAN_EXCLUDE)]} {
      lappend kept $name
      continue
    }
    set new_master [$db findMaster "[dict get $swap_map $base]_$flavor"]
    if {$new_master eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $new_master $name]
    if {$placed} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus PLACED
    }
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $scan_en
    incr swapped
  }
  set others 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] &&
        ![string match ICG* [$master getName]] &&
        ![scan::matches [$inst getName] $::env(SCAN_EXCLUDE)]} {
      puts "scan: not scannable: [$inst getName] ([$master getName])"
      incr others
    }
  }
  puts "scan: swapped $swapped flip-flops for scan flip-flops; kept [llength $kept] out of the chains: $kept"
  puts "scan: $others other sequential cells stay out of the chains"
}

# whether a net's clock comes from the ring clock's port: traced up through the clock pins of
# clock gates and registers and through every input of other cells (a clock mux)
proc scan::on_ring {net} {
  array set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set name [$net getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::env(SCAN_RING_CLOCK)} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        set inputs [list [$inst findITerm CLK]]
      } else {
        set inputs [$inst getITerms]
      }
      foreach input $inputs {
        if {$input ne "NULL" && [$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# serpentine order of a list of {inst x y} in the given number of rows
proc scan::serpentine {cells rows} {
  set cells [lsort -real -index 2 $cells]
  set count [llength $cells]
  set rows [expr {max(1, min($rows, $count))}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set band [lsort -real -index 1 [lrange $cells $first $last]]
    if {$row % 2} {
      set band [lreverse $band]
    }
    lappend order {*}$band
  }
  return $order
}

proc scan::q_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

proc scan::port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$port"]
    $bterm connect $net
  }
  return $net
}

# the scan_out port gets its own net, driven by a new buffer; what drove it before (a tie
# through a buffer, or the scan_in port itself) is taken off
proc scan::free_output {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $iterm disconnect
        scan::remove_dead $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block "scan_out_net_$port"]
  $bterm connect $net
  return $net
}

# removes a buffer or tie cell whose output drives nothing, and what fed only it
proc scan::remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne ""} {
      scan::remove_dead $driver
    }
  }
}

proc scan::place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan::stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
  set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
  if {$lockup_master eq "NULL" || $buffer_master eq "NULL"} {
    error "scan: lockup or buffer master missing"
  }

  # scan flip-flops by family and leaf clock net
  set families {core ring}
  foreach family $families {
    set branches($family) {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan: [$inst getName] has no clock"
    }
    set root [$clock_net getName]
    if {![info exists family_of($root)]} {
      set family_of($root) [expr {[scan::on_ring $clock_net] ? "ring" : "core"}]
      lappend branches($family_of($root)) $root
      set members($root) {}
    }
    set box [$inst getBBox]
    lappend members($root) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set report {}
  set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $order_file "# scan chains written by flow/common/scan.tcl: chain, then each element in shift order"
  puts $order_file "# (scan_in first); a lockup latch is listed as 'lockup NAME'"
  set lockups 0
  foreach family $families {
    set chains [expr {$family eq "ring" ? $::env(SCAN_RING_CHAINS) : $::env(SCAN_CORE_CHAINS)}]
    set chain_count [llength $chains]
    # branches in serpentine order of their centres, and the flip-flops of each in serpentine
    # order over rows in proportion to its share
    set centres {}
    set total 0
    foreach root $branches($family) {
      set x 0.0
      set y 0.0
      foreach cell $members($root) {
        set x [expr {$x + [lindex $cell 1]}]
        set y [expr {$y + [lindex $cell 2]}]
      }
      set size [llength $members($root)]
      lappend centres [list $root [expr {$x / $size}] [expr {$y / $size}]]
      incr total $size
    }
    set order {}
    set rows_total [expr {$chain_count * $::env(SCAN_BANDS)}]
    foreach centre [scan::serpentine $centres $rows_total] {
      set root [lindex $centre 0]
      set size [llength $members($root)]
      set rows [expr {int(ceil(double($size) / max($total, 1) * $rows_total))}]
      foreach cell [scan::serpentine $members($root) $rows] {
        lappend order [list [lindex $cell 0] $root]
      }
    }
    puts "scan: $family family: $total flip-flops in [llength $branches($family)] branches, $chain_count chains"
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [lindex $chains $index]
      set first [expr {$index * $total / $chain_count}]
      set last [expr {($index + 1) * $total / $chain_count - 1}]
      set net [scan::port_net $block "scan_in\[$chain\]"]
      set previous ""
      set length 0
      set chain_lockups 0
      puts $order_file "chain $chain $family"
      foreach element [lrange $order $first $last] {
        lassign $element inst root
        if {$previous ne "" && [lindex $previous 1] ne $root} {
          # a lockup latch on the launching branch's clock holds the bit for half a cycle
          set from [lindex $previous 0]
          set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
          [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
          [$latch findITerm D] connect $net
          set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$chain_lockups"]
          [$latch findITerm Q] connect $net
          set box [$from getBBox]
          scan::place_near $latch [$box xMin] [$box yMin]
          puts $order_file "lockup [$latch getName]"
          incr chain_lockups
        }
        [$inst findITerm SI] connect $net
        puts $order_file [$inst getName]
        set net [scan::q_net $block $inst]
        set previous $element
        incr length
      }
      set out_net [scan::free_output $block "scan_out\[$chain\]"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      if {$previous ne ""} {
        set box [[lindex $previous 0] getBBox]
        scan::place_near $buffer [$box xMin] [$box yMin]
      } else {
        set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        scan::place_near $buffer [$box xMin] [$box yMin]
      }
      puts $order_file "end $chain"
      lappend report [format "chain %3d  %-4s  %5d flip-flops  %d lockup latches" $chain $family $length $chain_lockups]
      incr lockups $chain_lockups
    }
  }
  close $order_file
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file [join $report "\n"]
  close $file
  puts [join $report "\n"]
  puts "scan: $lockups lockup latches"
}
