// ============================================================================
// kit_models.sv : functional kit cell and pad models for own builds
// ============================================================================

`timescale 1ns/1ps

// Sign-off brings its own models of these cells. The long-data build uses
// these, because the kit's pads have inout pins and its mux is a UDP.

module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_mux2_1 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    assign X = S ? A1 : A0;
endmodule

// Transparent while CLK is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    reg enable_q;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_q = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_q;
endmodule
