// Behavioural models of the kit cells that the RTL instantiates, for the project's own simulations
module AO22x1_ASAP7_75t_L (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
    reg enable_latch;
    always @(CLK or ENA or SE) begin
        if (!CLK) enable_latch = ENA | SE;
    end
    assign GCLK = CLK & enable_latch;
endmodule
