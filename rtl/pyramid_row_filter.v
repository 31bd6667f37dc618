// The row filter turns each arriving strip into its level-0 row partials, the
// 5-tap binomial along the row with 2:1 decimation on the upper eight bits of
// the pixels. Beat b completes partials 2b-1 and 2b (and 31 on the last beat),
// which a shift register packs into 64-bit words of eight partials. A word is
// written to the seam's pyramid bank two cycles after the beat that completes it.
module pyramid_row_filter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        beat_valid,
    input  wire [2:0]  beat_seam,
    input  wire        beat_side,
    input  wire [3:0]  beat_index,
    // The filter takes the upper eight bits of each pixel and the line's ring slot.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [47:0] beat_data,
    input  wire [15:0] beat_line,
    // verilator lint_on UNUSEDSIGNAL

    output reg  [2:0]  filter_seam,
    output reg         filter_en,
    output reg  [7:0]  filter_addr,
    output reg  [63:0] filter_data
);

    function [7:0] binomial;
        input [7:0] tap0;
        input [7:0] tap1;
        input [7:0] tap2;
        input [7:0] tap3;
        input [7:0] tap4;
        // verilator lint_off UNUSEDSIGNAL
        reg   [11:0] sum;
        // verilator lint_on UNUSEDSIGNAL
        begin
            sum = {4'd0, tap0} + {2'd0, tap1, 2'd0} + {2'd0, tap2, 2'd0} + {3'd0, tap2, 1'd0} +
                  {2'd0, tap3, 2'd0} + {4'd0, tap4} + 12'd8;
            binomial = sum[11:4];
        end
    endfunction

    // Luminance of this beat and the one before
    wire [7:0] luma [0:3];
    reg  [7:0] previous_q [0:3];

    assign luma[0] = beat_data[11:4];
    assign luma[1] = beat_data[23:16];
    assign luma[2] = beat_data[35:28];
    assign luma[3] = beat_data[47:40];

    wire beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        previous_q[0] <= luma[0];
        previous_q[1] <= luma[1];
        previous_q[2] <= luma[2];
        previous_q[3] <= luma[3];
    end

    // Partials 2b-1, 2b and 2b+1
    // At beat 0 pixels -2 and -1 clamp to pixel 0, and partial 2b+1 is only
    // used at beat 15, where pixel 64 clamps to pixel 63.
    wire first_beat = (beat_index == 4'd0);
    wire [7:0] left_outer = first_beat ? luma[0] : previous_q[2];
    wire [7:0] left_inner = first_beat ? luma[0] : previous_q[3];

    wire [7:0] odd_partial  = binomial(previous_q[0], previous_q[1], previous_q[2], previous_q[3], luma[0]);
    wire [7:0] even_partial = binomial(left_outer, left_inner, luma[0], luma[1], luma[2]);
    wire [7:0] tail_partial = binomial(luma[0], luma[1], luma[2], luma[3], luma[3]);

    reg        partial_valid_q;
    reg [7:0]  odd_q;
    reg [7:0]  even_q;
    reg [7:0]  tail_q;
    reg [3:0]  index_q;
    reg [2:0]  seam_q;
    reg        side_q;
    reg [2:0]  slot_q;

    always @(posedge clk) begin
        if (rst)
            partial_valid_q <= 1'b0;
        else
            partial_valid_q <= beat_valid;
    end

    always @(posedge beat_clk) begin
        odd_q   <= odd_partial;
        even_q  <= even_partial;
        tail_q  <= tail_partial;
        index_q <= beat_index;
        seam_q  <= beat_seam;
        side_q  <= beat_side;
        slot_q  <= beat_line[2:0];
    end

    // Word packing
    // The shift register holds the seven newest partials, the newest on top.
    reg  [55:0] packed_q;
    wire        packed_clk;

    clock_gate u_packed_gate (
        .clk         (clk),
        .enable      (partial_valid_q),
        .test_enable (scan_en),
        .gated_clk   (packed_clk)
    );

    always @(posedge packed_clk) begin
        packed_q <= {even_q, odd_q, packed_q[55:16]};
    end

    wire strip_end  = (index_q == 4'd15);
    wire word_start = (index_q[1:0] == 2'd0) & (index_q != 4'd0);
    wire word_write = partial_valid_q & (word_start | strip_end);

    wire [1:0]  word = strip_end ? 2'd3 : index_q[3:2] - 2'd1;
    wire [63:0] word_data = strip_end ? {tail_q, even_q, odd_q, packed_q[55:16]} : {odd_q, packed_q};

    // H0 slot of the line in the left or right area
    wire [7:0] word_addr = {1'b1, side_q, ~side_q, slot_q, word};

    // Bank write
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk) begin
        if (rst)
            filter_en <= 1'b0;
        else
            filter_en <= word_write;
    end

    always @(posedge write_clk) begin
        filter_seam <= seam_q;
        filter_addr <= word_addr;
        filter_data <= word_data;
    end

endmodule
