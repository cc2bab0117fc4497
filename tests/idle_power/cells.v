// The Liberty gives the clock gates only as a state table, which read_liberty skips, so each
// is its enable latch, open while CLK is low, and an AND.
`define idle_power_icg(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enabled; \
  always_latch if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule
