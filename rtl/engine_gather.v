// Collects the operands of each group of LANES window pixels. Read words land in
// two-word windows, one per stream, and a token picks its pixels out of them at the
// positions the fetch unit computed. Two row buffers hold the reference rows above
// and at the window row, and at levels 1 and 2 a third holds the warped row read by
// the previous pass, so each pass reads only one new row of each strip.
module engine_gather #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,

    input  wire                 strobe_ref,
    input  wire                 strobe_ref_zero,
    input  wire                 strobe_prime,
    input  wire                 strobe_prime_zero,
    input  wire                 strobe_warp,
    input  wire                 strobe_warp_zero,
    input  wire                 strobe_level0,
    input  wire [127:0]         ref_data,
    input  wire [63:0]          even_data,
    input  wire [63:0]          odd_data,
    input  wire [63:0]          pyr_data,

    input  wire                 token_valid,
    input  wire                 token_compute,
    input  wire                 token_blend,
    input  wire                 token_prime,
    input  wire                 token_push_ref,
    input  wire                 token_push_warp,
    input  wire                 token_reversal,
    input  wire                 token_down,
    input  wire                 token_swap,
    input  wire                 token_last,
    input  wire                 token_start,
    input  wire                 token_end,
    input  wire [1:0]           token_level,
    input  wire [6:0]           token_column,
    input  wire [3:0]           token_row,
    input  wire [3:0]           token_ref_position,
    input  wire [3:0]           token_warp_position,

    input  wire [4:0]           iteration_ix,
    input  wire                 fraction_x_nonzero,

    output reg  [LANES*12-1:0]  top_left,
    output reg  [LANES*12-1:0]  top_right,
    output reg  [LANES*12-1:0]  bottom_left,
    output reg  [LANES*12-1:0]  bottom_right,
    output reg  [LANES*12-1:0]  reference,
    output reg  [LANES*8-1:0]   reference_left,
    output reg  [LANES*8-1:0]   reference_right,
    output reg  [LANES*8-1:0]   reference_plus,
    output reg  [LANES*8-1:0]   reference_minus,
    output reg  [LANES-1:0]     lane_valid,
    output reg  [LANES*2-1:0]   weight,
    output reg                  operand_valid,
    output reg                  operand_compute,
    output reg                  operand_blend,
    output reg                  operand_start,
    output reg                  operand_end,
    output reg                  operand_last,
    output reg  [1:0]           operand_level,
    output reg  [5:0]           operand_column
);

    localparam GROUPS0 = (64 + LANES - 1) / LANES;
    localparam GROUPS1 = (32 + LANES - 1) / LANES;
    localparam GROUPS2 = (16 + LANES - 1) / LANES;
    localparam LENGTH0 = GROUPS0 * LANES;
    localparam LENGTH1 = GROUPS1 * LANES;
    localparam LENGTH2 = GROUPS2 * LANES;

    // word windows
    reg  [191:0] ref_window_q;
    reg  [127:0] prime_window_q;
    reg  [95:0]  even_window_q;
    reg  [95:0]  odd_window_q;
    reg  [127:0] pyr_window_q;
    reg  [95:0]  ref_incoming;
    reg  [63:0]  prime_incoming;
    reg  [47:0]  even_incoming;
    reg  [47:0]  odd_incoming;
    wire [63:0]  pyr_incoming = strobe_warp_zero ? 64'd0 : pyr_data;
    wire         ref_clk;
    wire         prime_clk;
    wire         level0_clk;
    wire         pyr_clk;

    integer word_pixel;

    always @(*) begin
        for (word_pixel = 0; word_pixel < 8; word_pixel = word_pixel + 1) begin
            if (strobe_ref_zero)
                ref_incoming[word_pixel * 12 +: 12] = 12'd0;
            else if (strobe_level0)
                ref_incoming[word_pixel * 12 +: 12] = ref_data[word_pixel * 16 +: 12];
            else
                ref_incoming[word_pixel * 12 +: 12] = {pyr_data[word_pixel * 8 +: 8], 4'd0};

            if (strobe_prime_zero)
                prime_incoming[word_pixel * 8 +: 8] = 8'd0;
            else if (strobe_level0)
                prime_incoming[word_pixel * 8 +: 8] = ref_data[word_pixel * 16 + 4 +: 8];
            else
                prime_incoming[word_pixel * 8 +: 8] = pyr_data[word_pixel * 8 +: 8];
        end

        for (word_pixel = 0; word_pixel < 4; word_pixel = word_pixel + 1) begin
            even_incoming[word_pixel * 12 +: 12] = strobe_warp_zero ? 12'd0 : even_data[word_pixel * 16 +: 12];
            odd_incoming[word_pixel * 12 +: 12]  = strobe_warp_zero ? 12'd0 : odd_data[word_pixel * 16 +: 12];
        end
    end

    clock_gate u_ref_gate (
        .clk         (clk),
        .enable      (strobe_ref),
        .test_enable (scan_en),
        .gated_clk   (ref_clk)
    );

    clock_gate u_prime_gate (
        .clk         (clk),
        .enable      (strobe_prime),
        .test_enable (scan_en),
        .gated_clk   (prime_clk)
    );

    clock_gate u_level0_gate (
        .clk         (clk),
        .enable      (strobe_warp & strobe_level0),
        .test_enable (scan_en),
        .gated_clk   (level0_clk)
    );

    clock_gate u_pyr_gate (
        .clk         (clk),
        .enable      (strobe_warp & ~strobe_level0),
        .test_enable (scan_en),
        .gated_clk   (pyr_clk)
    );

    always @(posedge ref_clk) begin
        ref_window_q <= {ref_incoming, ref_window_q[191:96]};
    end

    always @(posedge prime_clk) begin
        prime_window_q <= {prime_incoming, prime_window_q[127:64]};
    end

    always @(posedge level0_clk) begin
        even_window_q <= {even_incoming, even_window_q[95:48]};
        odd_window_q  <= {odd_incoming, odd_window_q[95:48]};
    end

    always @(posedge pyr_clk) begin
        pyr_window_q <= {pyr_incoming, pyr_window_q[127:64]};
    end

    // pixels of the group
    wire [LANES*12-1:0]  ref_new;
    wire [LANES*8-1:0]   prime_new;
    wire [LANES*12+11:0] even_pixels;
    wire [LANES*12+11:0] odd_pixels;
    wire [LANES*8+7:0]   pyr_pixels;

    genvar pixel;
    generate
        for (pixel = 0; pixel < LANES; pixel = pixel + 1) begin : g_reference_pixel
            localparam [3:0] STEP = pixel;
            wire [3:0] at = token_ref_position + STEP;
            assign ref_new[pixel * 12 +: 12] = ref_window_q[at * 12 +: 12];
            assign prime_new[pixel * 8 +: 8] = prime_window_q[at * 8 +: 8];
        end

        for (pixel = 0; pixel <= LANES; pixel = pixel + 1) begin : g_warp_pixel
            localparam [3:0] STEP = pixel;
            wire [3:0] at        = token_warp_position + STEP;
            wire [2:0] at_level0 = at[2:0];
            assign even_pixels[pixel * 12 +: 12] = even_window_q[at_level0 * 12 +: 12];
            assign odd_pixels[pixel * 12 +: 12]  = odd_window_q[at_level0 * 12 +: 12];
            assign pyr_pixels[pixel * 8 +: 8]    = pyr_window_q[at * 8 +: 8];
        end
    endgenerate

    // reference row buffers
    wire                 ref_shift = token_valid & token_push_ref;
    wire [LANES*8+7:0]   above_head;
    wire [LANES*8+7:0]   centre_head;
    wire [7:0]           above_previous;
    wire [7:0]           centre_previous;
    reg  [LANES*8-1:0]   above_tail;
    reg  [LANES*8-1:0]   centre_tail;

    integer lane_index;

    always @(*) begin
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            centre_tail[lane_index * 8 +: 8] = ref_new[lane_index * 12 + 4 +: 8];
            if (token_prime)
                above_tail[lane_index * 8 +: 8] = prime_new[lane_index * 8 +: 8];
            else if (token_reversal)
                above_tail[lane_index * 8 +: 8] = above_head[lane_index * 8 +: 8];
            else
                above_tail[lane_index * 8 +: 8] = centre_head[lane_index * 8 +: 8];
        end
    end

    engine_row_buffer #(
        .LANES  (LANES),
        .LENGTH (LENGTH0),
        .TAIL0  (LENGTH0 - LANES),
        .TAIL1  (LENGTH1 - LANES),
        .TAIL2  (LENGTH2 - LANES)
    ) u_above (
        .clk      (clk),
        .scan_en  (scan_en),
        .shift    (ref_shift),
        .level    (token_level),
        .tail     (above_tail),
        .head     (above_head),
        .previous (above_previous)
    );

    engine_row_buffer #(
        .LANES  (LANES),
        .LENGTH (LENGTH0),
        .TAIL0  (LENGTH0 - LANES),
        .TAIL1  (LENGTH1 - LANES),
        .TAIL2  (LENGTH2 - LANES)
    ) u_centre (
        .clk      (clk),
        .scan_en  (scan_en),
        .shift    (ref_shift),
        .level    (token_level),
        .tail     (centre_tail),
        .head     (centre_head),
        .previous (centre_previous)
    );

    // Warped row buffer of levels 1 and 2. The pixel after the last group of a row
    // does not fit the ring, so it is kept apart.
    wire               warp_shift = token_valid & token_push_warp;
    wire [LANES*8+7:0] kept_head;
    // The left neighbour is only taken from the reference rows.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]         kept_previous;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0]         kept_extra_q;

    engine_row_buffer #(
        .LANES  (LANES),
        .LENGTH (LENGTH1),
        .TAIL0  (LENGTH1),
        .TAIL1  (LENGTH1 - LANES),
        .TAIL2  (LENGTH2 - LANES)
    ) u_kept (
        .clk      (clk),
        .scan_en  (scan_en),
        .shift    (warp_shift),
        .level    (token_level),
        .tail     (pyr_pixels[LANES*8-1:0]),
        .head     (kept_head),
        .previous (kept_previous)
    );

    always @(posedge clk) begin
        if (warp_shift & token_last)
            kept_extra_q <= pyr_pixels[LANES*8 +: 8];
    end

    // The centre row is the newer row buffer, except in the first pass after a
    // change of direction, where the rows have swapped roles.
    wire [LANES*8+7:0] centre = token_reversal ? above_head : centre_head;
    wire [7:0]         centre_left = token_reversal ? above_previous : centre_previous;
    wire [LANES*8-1:0] other  = token_reversal ? centre_head[LANES*8-1:0] : above_head[LANES*8-1:0];

    wire [LANES*12+11:0] kept_pixels;
    wire [LANES*12+11:0] fresh_pixels;
    wire [LANES*12+11:0] top_pixels;
    wire [LANES*12+11:0] bottom_pixels;

    generate
        for (pixel = 0; pixel <= LANES; pixel = pixel + 1) begin : g_row_pixel
            if (pixel < LANES) begin : g_ring
                assign kept_pixels[pixel * 12 +: 12] = {4'd0, kept_head[pixel * 8 +: 8]};
            end else begin : g_extra
                assign kept_pixels[pixel * 12 +: 12] = {4'd0, token_last ? kept_extra_q : kept_head[pixel * 8 +: 8]};
            end
            assign fresh_pixels[pixel * 12 +: 12] = {4'd0, pyr_pixels[pixel * 8 +: 8]};
        end
    endgenerate

    assign top_pixels    = (token_level == 2'd0) ? (token_swap ? odd_pixels : even_pixels)
                                                 : (token_down ? kept_pixels : fresh_pixels);
    assign bottom_pixels = (token_level == 2'd0) ? (token_swap ? even_pixels : odd_pixels)
                                                 : (token_down ? fresh_pixels : kept_pixels);

    // lane operands
    wire [6:0] width_last = (token_level == 2'd0) ? 7'd63 : ((token_level == 2'd1) ? 7'd31 : 7'd15);
    wire [6:0] width_low  = (token_level == 2'd0) ? 7'd16 : ((token_level == 2'd1) ? 7'd8 : 7'd4);
    wire [6:0] width_high = (token_level == 2'd0) ? 7'd48 : ((token_level == 2'd1) ? 7'd24 : 7'd12);
    wire [3:0] height_low  = (token_level == 2'd0) ? 4'd4 : ((token_level == 2'd1) ? 4'd2 : 4'd1);
    wire [3:0] height_high = (token_level == 2'd0) ? 4'd12 : ((token_level == 2'd1) ? 4'd6 : 4'd3);
    wire       row_weight  = (token_row >= height_low) & (token_row < height_high);
    wire       sampled     = token_valid & (token_compute | token_blend);

    generate
        for (pixel = 0; pixel < LANES; pixel = pixel + 1) begin : g_lane
            localparam [6:0] STEP = pixel;
            wire [6:0] column = token_column + STEP;
            wire [8:0] moved  = {2'b00, column} + {{4{iteration_ix[4]}}, iteration_ix};
            wire [8:0] right  = moved + {8'd0, fraction_x_nonzero};
            wire       valid  = sampled & (column <= width_last) & ~moved[8] & ~right[8] &
                                (right[7:0] <= {1'b0, width_last});
            wire       column_weight = (column >= width_low) & (column < width_high);

            wire [7:0] centre_pixel = centre[pixel * 8 +: 8];
            wire [7:0] left_pixel;
            wire [7:0] new_pixel = ref_new[pixel * 12 + 4 +: 8];

            if (pixel == 0) begin : g_first
                assign left_pixel = centre_left;
            end else begin : g_next
                assign left_pixel = centre[(pixel - 1) * 8 +: 8];
            end

            always @(posedge clk) begin
                top_left[pixel * 12 +: 12]     <= top_pixels[pixel * 12 +: 12];
                top_right[pixel * 12 +: 12]    <= top_pixels[(pixel + 1) * 12 +: 12];
                bottom_left[pixel * 12 +: 12]  <= bottom_pixels[pixel * 12 +: 12];
                bottom_right[pixel * 12 +: 12] <= bottom_pixels[(pixel + 1) * 12 +: 12];
                reference[pixel * 12 +: 12]    <= token_blend ? ref_new[pixel * 12 +: 12] : {4'd0, centre_pixel};
                reference_left[pixel * 8 +: 8]  <= (column == 7'd0) ? centre_pixel : left_pixel;
                reference_right[pixel * 8 +: 8] <= (column == width_last) ? centre_pixel : centre[(pixel + 1) * 8 +: 8];
                reference_plus[pixel * 8 +: 8]  <= token_down ? new_pixel : other[pixel * 8 +: 8];
                reference_minus[pixel * 8 +: 8] <= token_down ? other[pixel * 8 +: 8] : new_pixel;
                lane_valid[pixel]                   <= valid;
                weight[pixel * 2 +: 2]          <= {1'b0, column_weight} + {1'b0, row_weight};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            operand_valid <= 1'b0;
        else
            operand_valid <= token_valid;
    end

    always @(posedge clk) begin
        operand_compute <= token_compute;
        operand_blend   <= token_blend;
        operand_start   <= token_start;
        operand_end     <= token_end;
        operand_last    <= token_last;
        operand_level   <= token_level;
        operand_column  <= token_column[5:0];
    end

endmodule
