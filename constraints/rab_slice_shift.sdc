source /opt/signoff/sdc.tcl

# shift clocks
# The top bypasses its dividers in shift, so clk_core and clk_fab carry one shift clock. clk_ring
# comes from another pin of the top, with unknown skew, and its family has a scan chain and a
# shift clock of its own.
create_clock -name clk_shift -period 10000 [get_ports {clk_core clk_fab}]
create_clock -name clk_shift_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks {clk_shift clk_shift_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_shift clk_shift_ring}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode is 1 while shifting, which holds every clock gate on and the internal resets inactive
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan enable stays free, so that both shift and capture are timed. A fixed 376 ps on the
# slice's side would leave little beside the 300 ps of shift uncertainty, so every port gets
# half the shift period on each side, as the top's own ports do in shift, against the shift
# clock of the family that it reaches.

# clk_ring family: the register ring and scan chain 11
set ring_shift_clock [at_mean_arrival clk_shift_ring]
set ring_inputs [get_ports {ring_rst_n ring_in_* {scan_in[11]}}]
set ring_outputs [get_ports {ring_out_* {scan_out[11]}}]
set_input_delay {*}$ring_shift_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_shift_clock -min 0 $ring_inputs
set_output_delay {*}$ring_shift_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_shift_clock -min 0 $ring_outputs

# clk_core family: every other port; scan_en reaches the clk_ring family too, where the tester's
# timing against clk_core tells nothing, so its paths there keep only the bound on crossings below
set shift_clock [at_mean_arrival clk_shift]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $ring_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $ring_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$shift_clock -max 5000 $core_inputs
set_input_delay {*}$shift_clock -min 0 $core_inputs
set_output_delay {*}$shift_clock -max 5000 $core_outputs
set_output_delay {*}$shift_clock -min 0 $core_outputs

# capture across the families
# No chain passes between the families, so no shift path crosses. A capture path that crosses,
# through the ring node's synchronizers and held fields, takes a value that depends on the
# unknown skew between the clock pins, so the test patterns mask it. Each is bounded to one shift
# period without clock latency, as the functional mode bounds the ring crossings to one cycle of
# the faster clock, and so is scan_en into the clk_ring family.
# ring to core: bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_shift_ring] -to [get_clocks clk_shift]
# core to ring: bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_shift_ring]
# ring to core: no hold check, since the result is masked
set_false_path -hold -from [get_clocks clk_shift_ring] -to [get_clocks clk_shift]
# core to ring: no hold check, since the result is masked
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks clk_shift_ring]
