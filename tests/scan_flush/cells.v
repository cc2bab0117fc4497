// The Liberty describes the clock gates only by a state table, which read_liberty skips.
// Each is modelled here as its enable latch, transparent while CLK is low, and an AND.
`define rab_flush_icg(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enabled; \
  always_latch if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule
