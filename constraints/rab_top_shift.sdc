source /opt/signoff/sdc.tcl

# shift clocks
# The tester drives the 100 MHz shift clock into clk_core and clk_ring from two pins whose skew
# is unknown, so the clk_ring family, which has scan chains of its own, has a shift clock of its
# own. The dividers are bypassed, so clk_shift reaches every clk_core, clk_fab and clk_link register.
create_clock -name clk_shift -period 10000 [get_ports clk_core]
create_clock -name clk_shift_ring -period 10000 [get_ports clk_ring]

# forwarded clocks, which carry the shift clock through the bypassed dividers
create_generated_clock -name clk_fab_out -source [get_ports clk_core] -combinational [get_ports clk_fab_out]
create_generated_clock -name clk_link_out -source [get_ports clk_core] -combinational [get_ports clk_link_out]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is 1 while shifting, so every clock mux selects clk_core, every clock gate
# is held on and the reset synchronizers hold their outputs inactive
set_case_analysis 1 [get_ports test_mode]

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

# ports
# scan_en stays free, so that shift and capture are both timed; every other port gets
# half the shift period on each side, against the shift clock of the family that it reaches
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 104} {incr chain} {
  # chain 11 of each slice and the top's chain 103 are on the clk_ring family
  set family [expr {$chain < 96 && $chain % 12 == 11 || $chain == 103 ? "ring" : "core"}]
  lappend ${family}_scan_in "scan_in\[$chain\]"
  lappend ${family}_scan_out "scan_out\[$chain\]"
}

# clk_core family; scan_en reaches the clk_ring family too, where the tester's timing against
# clk_core tells nothing, so its paths there keep only the bound on crossings below
set shift_clock [at_mean_arrival clk_shift]
set core_inputs [get_ports [list rst_core_n test_mode scan_en {*}$core_scan_in]]
set core_outputs [get_ports $core_scan_out]
set_input_delay {*}$shift_clock -max 5000 $core_inputs
set_input_delay {*}$shift_clock -min 0 $core_inputs
set_output_delay {*}$shift_clock -max 5000 $core_outputs
set_output_delay {*}$shift_clock -min 0 $core_outputs

# clk_ring family
set ring_shift_clock [at_mean_arrival clk_shift_ring]
set ring_inputs [get_ports [list rst_ring_n ring_in_* {*}$ring_scan_in]]
set ring_outputs [get_ports [list ring_out_* {*}$ring_scan_out]]
set_input_delay {*}$ring_shift_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_shift_clock -min 0 $ring_inputs
set_output_delay {*}$ring_shift_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_shift_clock -min 0 $ring_outputs

# transport streams and AXI master, at the pins against the forwarded clocks
set_input_delay -clock clk_link_out -max 5000 [get_ports -filter "direction == input" tl_*]
set_input_delay -clock clk_link_out -min 0 [get_ports -filter "direction == input" tl_*]
set_output_delay -clock clk_link_out -max 5000 [get_ports -filter "direction == output" tl_*]
set_output_delay -clock clk_link_out -min 0 [get_ports -filter "direction == output" tl_*]
set_input_delay -clock clk_fab_out -max 5000 [get_ports -filter "direction == input" axi_*]
set_input_delay -clock clk_fab_out -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay -clock clk_fab_out -max 5000 [get_ports -filter "direction == output" axi_*]
set_output_delay -clock clk_fab_out -min 0 [get_ports -filter "direction == output" axi_*]

# capture across the families
# No chain passes between the families, so no shift path crosses. A capture path that crosses,
# through the ring nodes' synchronizers and held fields, takes a value that depends on the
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
