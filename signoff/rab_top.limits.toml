# Samothrace-RAB top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000 instances

[limits]
ir_drop_pct = 2.5              # the top's share of 3% for each rail; a slice has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5 # each SRAM at full activity

# clocks in the functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_fab*"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["clk_link*"]
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.008, 0.1130]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on every clock pin, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# transport streams, west edge, timed at the pins to clk_link_out, the clock that the neighbor receives
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "pin"

# AXI4 master, east edge, NoC register slice adjacent, timed at the pins to clk_fab_out, the clock that the
# register slice receives
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "pin"

# register ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports are idle in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and reset pins
[[timing.port]]
name = ["clk_*", "rst_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one 256-bit beat every four core cycles in each direction, both running
[[goal]]
figure = "bench_rx_core_cycles_per_beat"
max = 4.0

[[goal]]
figure = "bench_tx_core_cycles_per_beat"
max = 4.0
