# The top's clock network before the repair on the routed database (flow/common/eco.tcl,
# ECO_PRE_REPAIR_TCL).
#
# The bounded repair after the first tree session cloned two group buffers of the trunks
# (clone_1_clk_fab_registers_4_middle and clone_1_clk_core_gates_4_middle on top_route3),
# where a clock is data for the phase registers. Each clone kept the input that its original
# had then, and the group balancing that followed put delay buffers ahead of the original
# only, so the clone's registers see the clock up to 630 ps before their group
# (u_axi_master.w_ready[1] at 484 ps against 1,108 ps at w_ready[7], hold -330.1 ps in
# top_timing_s7). Each clone of a clock buffer is put back on its original's input net here.
#
# The repairs that follow leave the clock network as built: the clock nets and the buffers and
# inverters that drive them are marked dont_touch. Clock gates and the clock generator's
# registers are left free, since the hold repair stops (RSZ-3009) where every load that it
# would buffer is dont_touch (u_ring_node.take, into a clock gate's enable).
#
# The divided clocks' source chains, from each divider register to its clock multiplexer
# (flow/top/clock_source.tcl), are not clock nets, and top_eco's hold repair put HB4xp67 cells
# on clk_fab's, which delayed every clk_fab register by about 420 ps. Their data readers (the
# divider's next state, the phase registers' logic, scan inputs and the hold buffers of the
# tree stage) are moved here onto a branch of their own, a BUFx2 beside the chain net's driver,
# and the chain's nets, buffers and inverters are marked dont_touch: the hold repair can then
# delay the readers on their branch and leaves the clocks' path as built. The branch buffers of
# an earlier session are found by name and kept.
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_source.tcl]

set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clone_[0-9]+_(.+)$} $name -> original_name]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "eco_clock: $name is a clone of a clock buffer, but $original_name is not in the design"
  }
  set original_input [[$original findITerm A] getNet]
  if {$original_input eq "NULL"} {
    error "eco_clock: $original_name has no input net"
  }
  if {[$input getNet] ne "NULL" && [[$input getNet] getName] eq [$original_input getName]} {
    continue
  }
  puts "eco_clock: $name from [[$input getNet] getName] to $original_name's input [$original_input getName]"
  $input disconnect
  $input connect $original_input
  incr reconnected
}
puts "eco_clock: $reconnected clones of clock buffers put back on their originals' inputs"

set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
if {$clock_nets == 0} {
  error "eco_clock: no net of the design is a clock net"
}
puts "eco_clock: $clock_nets clock nets and the $clock_cells buffers and inverters that drive them marked dont_touch"

set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$branch_master eq "NULL"} {
  error "eco_clock: no master BUFx2_ASAP7_75t_R for the clock sources' branches"
}
set chains [clock_source_chains $block]
if {[llength $chains] == 0} {
  error "eco_clock: no clock multiplexer of the clock generator has a divided clock's source on A1"
}
set branches 0
set kept 0
foreach chain $chains {
  lassign $chain mux cells nets
  foreach {net readers} [clock_source_readers $chain] {
    set moved {}
    foreach iterm $readers {
      if {[string match eco_clock_branch_* [[$iterm getInst] getName]]} {
        incr kept
      } else {
        lappend moved $iterm
      }
    }
    if {![llength $moved]} {
      continue
    }
    set index 0
    while {[$block findInst eco_clock_branch_$index] ne "NULL"
           || [$block findNet eco_clock_branch_${index}_net] ne "NULL"} {
      incr index
    }
    set name eco_clock_branch_$index
    set driver [clock_source_driver $net]
    if {$driver eq "NULL"} {
      error "eco_clock: [$net getName] on [$mux getName]'s source chain has no driver"
    }
    set buffer [odb::dbInst_create $block $branch_master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set pins {}
    foreach iterm $moved {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco_clock: $name on [$net getName] ([$mux getName]'s source) takes [llength $pins] readers: [join $pins { }]"
    incr branches
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  puts "eco_clock: [$mux getName]'s source chain marked dont_touch: [llength $nets] nets, cells [join [clock_source_describe $chain] { }]"
}
puts "eco_clock: $branches branches for the divided clocks' readers inserted, $kept kept from an earlier session"
