module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] words [0:255];

    always @(posedge clk)
        if (ce_in) begin
            if (we_in)
                words[addr_in] <= wd_in;
            else
                rd_out <= words[addr_in];
        end

endmodule
