# The divided clocks' source chains in the clock generator.
#
# clk_fab and clk_link are created on the clock multiplexers u_clock_gen.u_fab_mux.u_mux and
# u_clock_gen.u_link_mux.u_mux (constraints/rab_top_func.sdc); their A1 inputs come from the
# divider registers through inverters and the hold buffers of the tree stage. Those nets are
# not clock nets in the database, so a repair treats them as data: top_eco's hold repair put
# two HB4xp67 cells on clk_fab's chain in each session, and every clk_fab register took its
# clock about 420 ps later (make clock-trees on top_eco).
#
# clock_source_chains returns, for each multiplexer whose A1 net is not a clock net, a list
# {mux {cell ...} {net ...}}: the buffers and inverters walked back from A1 to the first
# driver that is neither (the divider register), and the nets between, A1's first.
# clock_source_readers returns the input pins on a chain's nets that are not on the chain: the
# data readers of the divider's output.
proc clock_source_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_source_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source_chains {block {pattern u_clock_gen.u_*_mux.u_mux}} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set a1 [$inst findITerm A1]
    if {$a1 eq "NULL" || [$a1 getNet] eq "NULL"} {
      error "clock_source: [$inst getName] has no net on A1"
    }
    set net [$a1 getNet]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    set cells {}
    set nets {}
    while {1} {
      lappend nets $net
      set driver [clock_source_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![clock_source_is_buffer $cell]} {
        break
      }
      lappend cells $cell
      set input NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock_source: [$cell getName] on [$inst getName]'s chain has no input net"
      }
      set net [$input getNet]
      if {[llength $cells] > 64} {
        error "clock_source: [$inst getName]'s chain is longer than 64 cells"
      }
    }
    lappend chains [list $inst $cells $nets]
  }
  return $chains
}

proc clock_source_readers {chain} {
  lassign $chain mux cells nets
  set on_chain [list $mux {*}$cells]
  set readers {}
  foreach net $nets {
    set net_readers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[lsearch -exact $on_chain [$iterm getInst]] >= 0} {
        continue
      }
      lappend net_readers $iterm
    }
    lappend readers $net $net_readers
  }
  return $readers
}

# a chain's cells as names with masters, A1's end first
proc clock_source_describe {chain} {
  lassign $chain mux cells nets
  set out {}
  foreach cell $cells {
    lappend out "[$cell getName]:[[$cell getMaster] getName]"
  }
  return $out
}
