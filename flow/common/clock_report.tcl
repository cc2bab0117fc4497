# Clock arrival at the register clock pins of each clock, in the session's timing view (the
# flow's slow corner first), as flow/common/clock_balance.tcl measures it: count, mean, least
# and latest rising arrival, and the clock cells (buffers, inverters and gates) between the
# clock's source and its latest pin. Also the worst setup and hold slack at that point.
# Used after the tree step (POST_CTS_TCL of a trial, or from flow/slice/post_cts.tcl), it prints
# lines that start with 'clock report:'.

namespace eval clock_report {}

proc clock_report::run {{tag tree}} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    set least 1e9
    set latest -1e9
    set latest_pin ""
    foreach pin [all_registers -clock $name -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      incr count
      if {$arrival < $least} {
        set least $arrival
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $pin
      }
    }
    if {$count == 0} {
      puts "clock report: $tag $name no register clock pin with an arrival"
      continue
    }
    puts [format "clock report: %s %s %d pins, mean %.1f ps, least %.1f ps, latest %.1f ps at %s,\
      spread %.1f ps, %d clock cells to the latest" $tag $name $count [expr {$sum / $count}] \
      $least $latest [get_full_name $latest_pin] [expr {$latest - $least}] [clock_report::depth $latest_pin]]
  }
  if {[catch {puts [format "clock report: %s worst setup %.1f ps, worst hold %.1f ps" $tag \
    [worst_slack -max] [worst_slack -min]]} message]} {
    puts "clock report: $tag worst slack not read: $message"
  }
}

# clock cells between a register clock pin and its clock's source, by walking the drivers back
# through the cells' A and CLK inputs
proc clock_report::depth {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return -1
  }
  set depth 0
  while {$depth < 100} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    incr depth
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set iterm $input
  }
  return $depth
}
