// read_liberty skips the clock gates, which the Liberty gives only as a state table,
// so each is modelled here as its enable latch and an AND
`define rab_flush_icg(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enabled; \
  always_latch if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule
