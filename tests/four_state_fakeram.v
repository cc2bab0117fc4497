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

    // a write replaces the word here, where the kit's model ORs it into the old one
    always @(posedge clk) begin
        if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            // unknown enable or address
            rd_out <= 128'bx;
            if (we_in !== 1'b0)
                for (i = 0; i < 256; i = i + 1)
                    mem[i] <= 128'bx;
        end
    end
endmodule
