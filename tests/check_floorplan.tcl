# usage: SLICE_PLACED=placed.odb SLICE_SYNTH=synth.odb SLICE_CONFIG=config.mk \
#          openroad -exit tests/check_floorplan.tcl

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc setting {name} {
  set line [exec make -s --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$::env(SLICE_CONFIG) print-$name]
  return [string trim [string range $line [string length "$name:"] end]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

read_db $::env(SLICE_PLACED)

# starting utilization: synthesized cells over the core
# the scan flip-flops' extra width counts from the start, as the outline counts it
proc scan_growth {block} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^SDFH(x[123]_ASAP7_75t_[RLS]+)$} [$master getName] -> suffix]} {
      set plain [$db findMaster DFFHQN$suffix]
      set growth [expr {$growth + double([$master getWidth] - [$plain getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$growth / pow([$block getDbUnitsPerMicron], 2)}]
}

proc check_utilization {} {
  set target [setting SLICE_UTILIZATION]
  if {$target != 58} {
    miss "utilization setting is $target%, the specification starts at 58%"
  }
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $::env(SLICE_SYNTH)
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set start_area [expr {[cell_area [[$synth getChip] getBlock]] + [scan_growth [ord::get_db_block]]}]
  set start [expr {100.0 * $start_area / $core_area}]
  set placed [expr {100.0 * [cell_area [ord::get_db_block]] / $core_area}]
  puts [format "utilization: %.2f%% at the start, %.2f%% placed" $start $placed]
  if {abs($start - 58.0) > 1.0} {
    miss [format "starting utilization is %.2f%%, not 58%% within a point" $start]
  }
}

# pins: spine edge on M4, row-channel edges on M5
proc planned_edge {name} {
  foreach pattern {desc_* beat_* accept_* frame_sent lookup_* reply_* refill_* aw_* w_* b_* ar_* read_*} {
    if {[string match $pattern $name]} { return {east M4} }
  }
  if {[string match ring_out_* $name]} { return {north M5} }
  return {south M5}
}

proc check_pins {} {
  set die [[ord::get_db_block] getDieArea]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    lassign [planned_edge $name] edge layer
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      miss "pin $name is not placed"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set found(east) [expr {[$box xMax] == [$die xMax]}]
        set found(north) [expr {[$box yMax] == [$die yMax]}]
        set found(south) [expr {[$box yMin] == [$die yMin]}]
        if {!$found($edge)} {
          miss "pin $name is not on the $edge edge"
        }
        set on [[$box getTechLayer] getName]
        if {$on ne $layer} {
          miss "pin $name is on $on, not $layer"
        }
      }
    }
  }
}

# signal and clock routing on M1 to M5
proc check_routing_layers {} {
  foreach {name allowed} {MIN_ROUTING_LAYER {M1 M2 M3} MAX_ROUTING_LAYER M5 MIN_CLK_ROUTING_LAYER {M1 M2 M3 M4 M5}} {
    set value [setting $name]
    if {$value ni $allowed} {
      miss "$name is $value, not one of $allowed"
    }
  }
}

# supply straps on M1 to M5
proc check_power_straps {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        set name [$layer getName]
        if {$name ni {M1 M2 M3 M4 M5}} {
          miss "supply net [$net getName] has a shape on $name"
        }
        incr count
      }
    }
    if {[$net getSigType] in {POWER GROUND} && $count == 0} {
      miss "supply net [$net getName] has no straps"
    }
  }
}

# every cell inside the core
# a global placement is not yet legal and may leave a cell overhanging the core's edge, so
# the cell's centre is held to the core
proc check_core {} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
      miss "cell [$inst getName] lies outside the core"
    }
    if {![$inst isPlaced]} {
      miss "cell [$inst getName] is not placed"
    }
  }
}

# scan chains: one from each scan_in port to its scan_out port, every scan flip-flop in one of
# them, none longer than about 2,000 flip-flops and no synchronizer's first stage among them
# the flow's port and repair buffers are passed through
proc chain_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[chain_load $out]
      }
    } elseif {($pin eq "SI" && [string match SDFH* $master]) ||
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
        ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_after {net} {
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set port [port_after [[$inst findITerm Y] getNet]]
      if {$port ne "no scan_out port"} {
        return $port
      }
    }
  }
  return "no scan_out port"
}

proc check_chains {} {
  set block [ord::get_db_block]
  set limit 2000
  set chains [concat [setting SCAN_CORE_CHAINS] [setting SCAN_RING_CHAINS]]
  set excluded [setting SCAN_EXCLUDE]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      incr ports
    }
  }
  if {$ports != [llength $chains]} {
    miss "$ports scan_in ports for [llength $chains] chains"
  }
  array set in_chain {}
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss "chain $chain has no scan_in port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$end eq ""} {
      set loads [chain_load $net]
      if {[llength $loads] == 0} {
        # the flow may have taken the chain's own output buffer out
        set end [port_after $net]
        break
      }
      if {[llength $loads] != 1} {
        set end "a net with [llength $loads] chain loads ([$net getName])"
        break
      }
      set inst [[lindex $loads 0] getInst]
      set name [$inst getName]
      if {[string match scan_out_buffer_* $name]} {
        set end [port_after [[$inst findITerm Y] getNet]]
        break
      }
      if {[string match scan_lockup_* $name]} {
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[info exists in_chain($name)]} {
        set end "a loop at $name"
        break
      }
      set in_chain($name) $chain
      incr length
      foreach pattern $excluded {
        if {[string match $pattern $name]} {
          miss "chain $chain passes the synchronizer stage $name"
        }
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "an open output at $name"
      }
    }
    puts "scan chain $chain: $length flip-flops, ends at $end"
    if {$end ne "scan_out\[$chain\]"} {
      miss "chain $chain ends at $end, not at scan_out\[$chain\]"
    }
    if {$length > $limit} {
      miss "chain $chain has $length flip-flops, more than $limit"
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![info exists in_chain([$inst getName])]} {
      miss "scan flip-flop [$inst getName] is in no chain"
    }
    if {[string match DFFHQN* $master]} {
      set kept 0
      foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
          set kept 1
        }
      }
      if {!$kept} {
        miss "flip-flop [$inst getName] has no scan"
      }
    }
  }
}

foreach check {utilization pins routing_layers power_straps core chains} {
  check_$check
}

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: pass"
