source /opt/signoff/sdc.tcl

# clock roots in the clock generator
set fab_root u_clock_gen.u_fab_mux.u_mux/Y
set link_root u_clock_gen.u_link_mux.u_mux/Y

# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]

# clk_fab and clk_link
# each is created on the clock mux that follows its divider register, since a generated
# clock on the divider's own output stops the clock tree builder
create_generated_clock -name clk_fab -source [get_ports clk_core] -divide_by 2 [get_pins $fab_root]
create_generated_clock -name clk_link -source [get_ports clk_core] -divide_by 4 [get_pins $link_root]
set_clock_uncertainty -setup 56.5 [get_clocks clk_fab]
set_clock_uncertainty -setup 113.0 [get_clocks clk_link]

# forwarded clocks
# each leaves its port from its clock's tree at the port registers' arrival
# (flow/top/forward_clock.tcl), and the neighbor's data count from that port
create_generated_clock -name clk_fab_out -source [get_pins $fab_root] -combinational [get_ports clk_fab_out]
create_generated_clock -name clk_link_out -source [get_pins $link_root] -combinational [get_ports clk_link_out]
set_clock_uncertainty -setup 56.5 [get_clocks clk_fab_out]
set_clock_uncertainty -setup 113.0 [get_clocks clk_link_out]

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150.0 [get_clocks clk_ring]

set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode is 0 outside scan, so the clock muxes pass the divided clocks and the reset
# synchronizers pass their resets
set_case_analysis 0 [get_ports test_mode]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # sign-off holds scan_en at 0 here and times it in shift; the flow leaves it free, so
  # that the scan paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
  # scan_in is 0 in the functional mode (Samothrace-RAB interface, Clocks, resets and test); the
  # shift mode times it at the shift clock
  set_case_analysis 0 [get_ports scan_in*]
  # the scan flip-flops' scan inputs, none in the synthesized netlist, where the scan swap
  # after the floorplan has not yet run
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs] > 0} {
    # With scan_en at 0 every scan flip-flop takes D, since each SE pin is scan_en through
    # buffers and an even number of inversions (tests/scan_enable.tcl), so no data enters a
    # scan input in this mode: the paths into SI keep only a bound of one core cycle without
    # clock latency, as crossings do; the shift mode times them at the shift clock
    set_max_delay 941 -ignore_clock_latency -to $scan_inputs
    # and no hold check into SI in this mode, for the same reason; shift times their hold
    set_false_path -hold -to $scan_inputs
  }
} else {
  # scan_en is 0 in this mode and changes only in shift, where sign-off times it at 10 ns,
  # so the flow does not repair the scan enable tree for setup
  set_false_path -setup -from [get_ports scan_en]

  # The chains pass between the slices and the top only in shift, where sign-off times them
  # at the shift clock. With scan_en free, the flow would repair their setup at the ring and
  # core periods (-913 ps from one slice's scan_out to the next slice's scan_in), so setup
  # into the slices' scan inputs is cut here and their hold repaired.
  set_false_path -setup -to [get_pins u_slice*/scan_in*]

  # the scan flip-flops' scan inputs, none before the scan swap after the floorplan
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs] > 0} {
    # Nor is setup into the scan inputs of the top's own scan flip-flops repaired: with
    # scan_en at 0 no data enters them (tests/scan_enable.tcl), and on top_route3 the repair
    # on the routed database stalled on one of them (the clock generator's counter, 2 steps
    # a minute)
    set_false_path -setup -to $scan_inputs
  }
}

# on-chip variation
# the SRAM has only a typical view, so its cells carry 10% in place of 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# forwarded clocks as the port delays' reference
# Sign-off and flat timing load one corner a session and time the ports at the pins against
# the forwarded clocks. The flow's sessions load the slow and fast corners together, where
# OpenSTA gives a generated clock the fast corner's latency against slow data (on the top's
# trees clk_fab_out at 502 ps in place of 1,011 ps, and the axi_ inputs' hold 435 ps worse than
# with one corner), so the flow counts the port delays from the port registers' mean arrival,
# where flow/top/forward_clock.tcl places the forwarded clocks' edges.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set link_clock {-clock clk_link_out}
  set fab_clock {-clock clk_fab_out}
} else {
  set link_clock [at_mean_arrival clk_link]
  set fab_clock [at_mean_arrival clk_fab]
}

# transport streams, against clk_link_out
set tl_inputs [get_ports {tl_rx_valid tl_rx_data* tl_rx_first tl_rx_last tl_rx_bytes* tl_tx_ready}]
set tl_outputs [get_ports {tl_rx_ready tl_tx_valid tl_tx_data* tl_tx_first tl_tx_last tl_tx_bytes*}]
set_input_delay {*}$link_clock -max 1500 $tl_inputs
set_input_delay {*}$link_clock -min 0 $tl_inputs
set_output_delay {*}$link_clock -max 1500 $tl_outputs
set_output_delay {*}$link_clock -min 0 $tl_outputs

# AXI master, against clk_fab_out
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fab_clock -max 850 $axi_inputs
set_input_delay {*}$fab_clock -min 0 $axi_inputs
set_output_delay {*}$fab_clock -max 850 $axi_outputs
set_output_delay {*}$fab_clock -min 0 $axi_outputs

# register ring
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan and test ports
# they are static outside scan; a nominal 1 ps keeps them timed, since sign-off reads a
# maximum of 0 as no delay
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 1 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_clock -max 1 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
# both are asynchronous and reach only reset synchronizers, so each path is bounded to
# one core cycle
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# and has no hold check, since the synchronizers take them asynchronously
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
# The clock generator runs on the clk_core pin, ahead of the trees that clock the core
# synchronizer, and takes the synchronizer's output only at reset_age[0], which is resolved by
# reset_age[1] before the counter uses it (tests/clock_gen_sample.sh), so that input is bounded
# to one core cycle without clock latency
set_max_delay 941 -ignore_clock_latency -to [get_pins {u_clock_gen.reset_age\[0\]$_DFF_P_/D}]
# and has no hold check, since reset_age[0] samples it as an asynchronous level
set_false_path -hold -to [get_pins {u_clock_gen.reset_age\[0\]$_DFF_P_/D}]

# ring crossings
# clk_ring is asynchronous to clk_core; every crossing passes a synchronizer or is held
# by a request and acknowledge handshake for at least two cycles of the receiving clock,
# so each is bounded to one core cycle and has no hold check
# ring to core: bounded to one core cycle
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# core to ring: bounded to one core cycle
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# ring to core: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# core to ring: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
