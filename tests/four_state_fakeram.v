// Behavioral model of the kit's fakeram_256x128 (ports as in
// $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib and lef/fakeram_256x128.lef:
// clk, ce_in, we_in, addr_in[7:0], wd_in[127:0], rd_out[127:0]) for the four-state reset
// check. The kit's model ORs a write into the old word; this one writes the word.
// A synchronous single-port RAM: at a rising clk with ce_in 1 it reads the addressed
// word (the old contents on a write) and writes wd_in when we_in is 1; with ce_in 0
// rd_out holds. The array starts unknown, as after power-up, and an unknown ce_in,
// enable or address makes rd_out unknown, and the whole array too where a write may
// have happened (we_in not 0), as the kit's model does.
`timescale 1ns/1ps

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);
    reg [127:0] mem [0:255];
    integer i;

    always @(posedge clk) begin
        if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            rd_out <= 128'bx;
            if (we_in !== 1'b0)
                for (i = 0; i < 256; i = i + 1)
                    mem[i] <= 128'bx;
        end
    end
endmodule
