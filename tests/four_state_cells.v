// Four-state models of the ASAP7 cells that the RTL instantiates by name, for Icarus,
// which cannot read the kit's models (tests/four_state_reset.sh). Each follows the
// function of the kit's model in $FLOW_HOME/platforms/asap7/verilog/stdcell, built
// from gate primitives so that X and Z propagate as in the kit's models.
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

// integrated clock gate: a latch, open while CLK is low, holds ENA | SE, and GCLK is
// CLK AND the latch; an unknown CLK leaves the latch as it is only where its input
// agrees with it (the kit's altos_latch table)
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
