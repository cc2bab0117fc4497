`timescale 1ns/1ps

module BUFx2_ASAP7_75t_R (output Y, input A);
    buf (Y, A);
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
    not (Y, A);
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
    wire a, b;
    and (a, A1, A2);
    and (b, B1, B2);
    or (Y, a, b);
endmodule

// an unknown CLK may open the latch, so it turns X unless ENA | SE agrees with it
// (the kit's altos_latch table)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    wire enable;
    reg  latched;
    or (enable, ENA, SE);
    always @(CLK or enable) begin
        if (CLK === 1'b0)
            latched = enable;
        else if (CLK !== 1'b1 && latched !== enable)
            latched = 1'bx;
    end
    and (GCLK, CLK, latched);
endmodule
