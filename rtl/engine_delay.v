// Fixed delay line of plain registers, optionally cleared by reset
module engine_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1,
    parameter RESET = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH*DEPTH-1:0] stages_q;

    generate
        if (DEPTH == 1) begin : g_single
            always @(posedge clk) begin
                if (RESET != 0 && rst)
                    stages_q <= {WIDTH{1'b0}};
                else
                    stages_q <= d;
            end
        end else begin : g_chain
            always @(posedge clk) begin
                if (RESET != 0 && rst)
                    stages_q <= {(WIDTH*DEPTH){1'b0}};
                else
                    stages_q <= {stages_q[WIDTH*(DEPTH-1)-1:0], d};
            end
        end
    endgenerate

    assign q = stages_q[WIDTH*DEPTH-1 -: WIDTH];

endmodule
