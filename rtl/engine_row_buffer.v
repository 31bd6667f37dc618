// One row of 8-bit pixels held as a shift ring that advances LANES pixels per step.
// Pixels enter at the tail that belongs to the current level, so after a whole
// row of steps the head again shows column 0. The head exposes LANES + 1 pixels
// and the pixel that left the head last, which is the left neighbour of column x.
module engine_row_buffer #(
    parameter LANES  = 4,
    parameter LENGTH = 64,
    parameter TAIL0  = 60,
    parameter TAIL1  = 28,
    parameter TAIL2  = 12
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 shift,
    input  wire [1:0]           level,
    input  wire [LANES*8-1:0]   tail,
    output wire [LANES*8+7:0]   head,
    output wire [7:0]           previous
);

    reg  [LENGTH*8-1:0] pixels_q;
    reg  [7:0]          previous_q;
    wire [LENGTH*8-1:0] pixels_next;
    wire                shift_clk;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    genvar position;
    generate
        for (position = 0; position < LENGTH; position = position + 1) begin : g_position
            wire [7:0] moved;

            if (position + LANES < LENGTH) begin : g_inner
                assign moved = pixels_q[(position + LANES) * 8 +: 8];
            end else begin : g_end
                assign moved = pixels_q[position * 8 +: 8];
            end

            if (position >= TAIL0 && position < TAIL0 + LANES) begin : g_tail0
                assign pixels_next[position * 8 +: 8] = (level == 2'd0) ? tail[(position - TAIL0) * 8 +: 8] : moved;
            end else if (position >= TAIL1 && position < TAIL1 + LANES) begin : g_tail1
                assign pixels_next[position * 8 +: 8] = (level == 2'd1) ? tail[(position - TAIL1) * 8 +: 8] : moved;
            end else if (position >= TAIL2 && position < TAIL2 + LANES) begin : g_tail2
                assign pixels_next[position * 8 +: 8] = (level == 2'd2) ? tail[(position - TAIL2) * 8 +: 8] : moved;
            end else begin : g_shift
                assign pixels_next[position * 8 +: 8] = moved;
            end
        end
    endgenerate

    always @(posedge shift_clk) begin
        pixels_q   <= pixels_next;
        previous_q <= pixels_q[(LANES - 1) * 8 +: 8];
    end

    assign head     = pixels_q[(LANES + 1) * 8 - 1:0];
    assign previous = previous_q;

endmodule
