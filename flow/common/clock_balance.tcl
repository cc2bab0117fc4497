namespace eval clock_balance {}

# Divided and second clocks get their own trees, which the tree builder does not balance
# against clk_core, so registers that cross between them would see the difference as skew.
# A chain of delay buffers goes after each such clock's root until its registers' mean
# arrival meets clk_core's. CLOCK_BALANCE lists clock:port:NAME or clock:pin:INSTANCE/PIN.

proc clock_balance::mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

proc clock_balance::root_net {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  lassign [split $name /] instance pin
  return [[[$block findInst $instance] findITerm $pin] getNet]
}

proc clock_balance::run {} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set core_arrival [clock_balance::mean_arrival clk_core]
  foreach entry $::env(CLOCK_BALANCE) {
    lassign [split $entry :] clock kind name
    set root [clock_balance::root_net $kind $name]
    for {set stage 0} {$stage < 40} {incr stage} {
      set arrival [clock_balance::mean_arrival $clock]
      puts [format "clock balance: clk_core %.1f ps, %s %.1f ps after %d delay buffers" \
        $core_arrival $clock $arrival $stage]
      if {$arrival > $core_arrival - 8.0} {
        break
      }
      set buffer [odb::dbInst_create $block $delay_master "${clock}_delay_$stage"]
      set net [odb::dbNet_create $block "${clock}_delay_net_$stage"]
      $net setSigType CLOCK
      set first ""
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
          if {$first eq ""} {
            set first [$iterm getInst]
          }
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$first getLocation]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
