// The kit's model ORs a write into the old word and drives X while ce_in is 0. This one writes
// the word, reads the old one on a write, and holds rd_out while ce_in is 0, so that an idle SRAM
// adds no activity to the cells that it drives.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] words [0:255];

    always @(posedge clk)
        if (ce_in) begin
            rd_out <= words[addr_in];
            if (we_in)
                words[addr_in] <= wd_in;
        end

endmodule
