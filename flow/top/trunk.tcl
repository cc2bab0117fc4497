# Finishing the top's trunks after both tree sessions (flow/top/cts.tcl): each slice's wake
# register onto that slice's clock pin, and delay buffers ahead of each group's trunk buffer
# (or at the slices' pins) until every group of a root sees the clock when the latest does.
namespace eval trunk {}

proc trunk::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]

# trunk balance
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::trunk::delays 0
# slices' pins
# The slices stand at four distances up the spine from the clock generator, so each slice's
# clock pins get delay buffers until they see the clock when the farthest slice does: one
# buffer first to learn its delay, then the rest.
proc trunk::pin_delay {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
  lassign [trunk::centre [$iterm getBBox]] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set root [$iterm getNet]
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_delay_[incr ::trunk::delays]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc trunk::pin_arrivals {pin} {
  set arrivals {}
  foreach slice_pin [get_pins u_slice*/$pin] {
    dict set arrivals [get_full_name $slice_pin] [get_property $slice_pin arrival_max_rise]
  }
  return $arrivals
}

foreach pin {clk_core clk_fab} {
  set arrivals [trunk::pin_arrivals $pin]
  set steps {}
  for {set round 0} {$round < 6} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set changed 0
    dict for {name arrival} $arrivals {
      set short [expr {$latest - $arrival}]
      puts [format "trunk: %s %.1f ps, %.1f ps before the latest" $name $arrival $short]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.0}]
      if {$short > 10.0 && ($step == 0.0 || $short > $step / 2)} {
        set count [expr {$step > 0.0 ? min(12, max(1, int(round($short / $step)))) : 1}]
        lassign [split $name /] instance mterm
        trunk::pin_delay [[$block findInst $instance] findITerm $mterm] $count
        dict set counts $name $count
        set changed 1
      } else {
        dict set counts $name 0
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    set previous $arrivals
    set arrivals [trunk::pin_arrivals $pin]
    dict for {name arrival} $arrivals {
      if {[dict get $counts $name] > 0} {
        # the first buffer can speed the pin up, since it takes the wire's load off the pin
        set step [expr {($arrival - [dict get $previous $name]) / [dict get $counts $name]}]
        dict set steps $name [expr {$step > 10.0 ? $step : 20.0}]
      }
    }
  }
}

# wake registers
# wake ends at the slice's root clock gates, which see the clock at the slice's pin, so its
# register takes the clock from the slice's trunk, beside the pin
foreach slice [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "rab_slice" ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $slice]
  set driver [[[$inst findITerm wake] getNet] getFirstOutput]
  while {[string match {BUF*} [set cell [[[$driver getInst] getMaster] getName]]] ||
         [string match {INV*} $cell]} {
    set driver [[[$driver getInst] findITerm A] getNet]
    set driver [$driver getFirstOutput]
  }
  set register [$driver getInst]
  set clock [$register findITerm CLK]
  $clock disconnect
  $clock connect [[$inst findITerm clk_core] getNet]
  puts "trunk: [$register getName] clocked from [[[$inst findITerm clk_core] getNet] getName]"
}

# the slice's own insertion delay, the mean of the early and late rise in its timing view
proc trunk::slice_insertion {pin} {
  set text [read [set file [open $::env(SLICE_SLOW_LIB)]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 4}]]
  set group [string range $text $start $end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $group -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# nets that reach registers below a trunk, through buffers and clock gates
proc trunk::register_nets {net} {
  set found {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
      lappend found {*}[trunk::register_nets [[$inst findITerm Y] getNet]]
    } elseif {[string match {ICG*} $cell]} {
      lappend found {*}[trunk::register_nets [[$inst findITerm GCLK] getNet]]
    } elseif {[[$inst getMaster] getName] ne "rab_slice"} {
      # registers and SRAMs
      incr registers
    }
  }
  if {$registers > 0} {
    lappend found [$net getName]
  }
  return $found
}

proc trunk::mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# mean clock arrival at the registers of a trunk, or for the slices' trunk at the slices'
# registers, counting the slice's own insertion delay
proc trunk::group_arrival {net group pin} {
  if {$group eq "slices"} {
    return [expr {[trunk::mean_arrival [get_pins u_slice*/$pin]] + [trunk::slice_insertion $pin]}]
  }
  set pins {}
  foreach name [trunk::register_nets [[ord::get_db_block] findNet $net]] {
    foreach sink [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set cell [get_property [get_cells -of_objects $sink] ref_name]
      if {![string match {BUF*} $cell] && ![string match {INV*} $cell] && ![string match {ICG*} $cell]} {
        lappend pins $sink
      }
    }
  }
  return [trunk::mean_arrival $pins]
}

# a chain of delay buffers between the root and the trunk buffer that drives net; the parasitics
# are estimated again unless estimate is 0
proc trunk::delay {net count {estimate 1}} {
  set block [ord::get_db_block]
  set trunk [[$block findNet $net] getFirstOutput]
  set input [[$trunk getInst] findITerm A]
  set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
  for {set stage 0} {$stage < $count} {incr stage} {
    set root [$input getNet]
    set name ${net}_delay_[incr ::trunk::delays]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[[$trunk getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
}

# Each root's groups are delayed up to the latest of them, the slices' registers counted from the
# slices' pins: one buffer ahead of every group that is short first, to learn each group's step,
# then the rest in at most three rounds. All of a root's groups move in each round, with one
# parasitics estimate a round: a round a group, as for three trunks before, took about a minute a
# group with the spine's forty-odd groups.
proc trunk::add_delay {name group net count pin} {
  if {$group eq "slices"} {
    # the slices' pins hang on the spine's taps: each pin gets the buffers
    set block [ord::get_db_block]
    foreach slice_pin [get_pins u_slice*/$pin] {
      lassign [split [get_full_name $slice_pin] /] instance mterm
      trunk::pin_delay [[$block findInst $instance] findITerm $mterm] $count
    }
  } else {
    trunk::delay $net $count 0
  }
}

foreach {name pin} {core clk_core fab clk_fab link clk_link} {
  set nets [dict get $trunk_nets $name]
  set arrivals {}
  dict for {group net} $nets {
    dict set arrivals $group [trunk::group_arrival $net $group $pin]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set steps [dict create]
  set counts [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set added [dict create]
    dict for {group arrival} $arrivals {
      set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
      puts [format "trunk: %s %s %.1f ps against %.1f ps after %d delay buffers" \
        $name $group $arrival $target $count]
      set short [expr {$target - $arrival}]
      if {$short < 10.0} {
        continue
      }
      set add [expr {[dict exists $steps $group] ? max(1, int(round($short / [dict get $steps $group]))) : 1}]
      trunk::add_delay $name $group [dict get $nets $group] $add $pin
      dict set added $group $add
      dict set counts $group [expr {$count + $add}]
    }
    if {[dict size $added] == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {group add} $added {
      set previous [dict get $arrivals $group]
      dict set arrivals $group [trunk::group_arrival [dict get $nets $group] $group $pin]
      dict set steps $group [expr {max(1.0, ([dict get $arrivals $group] - $previous) / $add)}]
    }
  }
}
# Roots against each other: the divided clocks leave their counter later than clk_core leaves
# its chain, so whichever root's registers see the clock first gets delay buffers after its
# mux, ahead of all its trunks, until its registers' mean arrival meets the latest root's.
proc trunk::root_delay {pin count} {
  lassign [split $pin /] instance mterm
  set block [ord::get_db_block]
  set driver [[$block findInst $instance] findITerm $mterm]
  set master [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
  for {set stage 0} {$stage < $count} {incr stage} {
    set root [$driver getNet]
    set name root_[string map {. _ / _} $instance]_delay_[incr ::trunk::delays]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

set roots {clk_core u_clock_gen.u_core_mux.u_mux/Y clk_fab u_clock_gen.u_fab_mux.u_mux/Y
           clk_link u_clock_gen.u_link_mux.u_mux/Y}
set arrivals {}
foreach {clock pin} $roots {
  dict set arrivals $clock [trunk::mean_arrival [all_registers -clock $clock -clock_pins]]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach {clock pin} $roots {
  set arrival [dict get $arrivals $clock]
  set step 0.0
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    puts [format "trunk: root of %s %.1f ps against %.1f ps after %d delay buffers" \
      $clock $arrival $latest $count]
    set short [expr {$latest - $arrival}]
    if {$short < 10.0} {
      break
    }
    set add [expr {$step > 0.0 ? max(1, int(round($short / $step))) : 1}]
    trunk::root_delay $pin $add
    incr count $add
    set previous $arrival
    set arrival [trunk::mean_arrival [all_registers -clock $clock -clock_pins]]
    set step [expr {max(1.0, ($arrival - $previous) / $add)}]
  }
}
detailed_placement
estimate_parasitics -placement
