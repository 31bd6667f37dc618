// Forms the five gradient products of every valid window pixel, applies the
// window weight, adds the lanes and accumulates the five window sums of an
// iteration. The sums are handed to the solver in the cycle after the last group.
module gradient_accumulator #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire [LANES*9-1:0]  gradient_x,
    input  wire [LANES*9-1:0]  gradient_y,
    input  wire [LANES*10-1:0] temporal,
    input  wire [LANES-1:0]    lane_valid,
    input  wire [LANES*2-1:0]  weight,
    input  wire                group_valid,
    input  wire                group_start,
    input  wire                group_end,
    input  wire [1:0]          group_level,

    output reg                 sums_valid,
    output reg  [1:0]          sums_level,
    output wire [31:0]         sum_xx,
    output wire [31:0]         sum_xy,
    output wire [31:0]         sum_yy,
    output wire [31:0]         sum_xt,
    output wire [31:0]         sum_yt
);

    localparam PAIRS = (LANES + 1) / 2;

    // products
    reg  [LANES*17-1:0] product_xx_7;
    reg  [LANES*17-1:0] product_xy_7;
    reg  [LANES*17-1:0] product_yy_7;
    reg  [LANES*19-1:0] product_xt_7;
    reg  [LANES*19-1:0] product_yt_7;
    reg  [LANES-1:0]    lane_valid_7;
    reg  [LANES*2-1:0]  weight_7;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_product
            wire signed [8:0]  gx = gradient_x[lane * 9 +: 9];
            wire signed [8:0]  gy = gradient_y[lane * 9 +: 9];
            wire signed [9:0]  gt = temporal[lane * 10 +: 10];
            wire signed [16:0] xx = gx * gx;
            wire signed [16:0] xy = gx * gy;
            wire signed [16:0] yy = gy * gy;
            wire signed [18:0] xt = gx * gt;
            wire signed [18:0] yt = gy * gt;

            always @(posedge clk) begin
                product_xx_7[lane * 17 +: 17] <= xx;
                product_xy_7[lane * 17 +: 17] <= xy;
                product_yy_7[lane * 17 +: 17] <= yy;
                product_xt_7[lane * 19 +: 19] <= xt;
                product_yt_7[lane * 19 +: 19] <= yt;
            end
        end
    endgenerate

    always @(posedge clk) begin
        lane_valid_7 <= lane_valid;
        weight_7 <= weight;
    end

    // weight and lane pairs
    function [21:0] weighted;
        input [18:0] product;
        input        valid;
        input [1:0]  shift;
        reg   [21:0] extended;
        begin
            extended = {{3{product[18]}}, product};
            if (!valid)
                weighted = 22'd0;
            else
                weighted = extended << shift;
        end
    endfunction

    reg [PAIRS*22-1:0] pair_xx_8;
    reg [PAIRS*22-1:0] pair_xy_8;
    reg [PAIRS*22-1:0] pair_yy_8;
    reg [PAIRS*22-1:0] pair_xt_8;
    reg [PAIRS*22-1:0] pair_yt_8;

    generate
        for (lane = 0; lane < PAIRS; lane = lane + 1) begin : g_pair
            wire [18:0] xx_a = {{2{product_xx_7[2 * lane * 17 + 16]}}, product_xx_7[2 * lane * 17 +: 17]};
            wire [18:0] xy_a = {{2{product_xy_7[2 * lane * 17 + 16]}}, product_xy_7[2 * lane * 17 +: 17]};
            wire [18:0] yy_a = {{2{product_yy_7[2 * lane * 17 + 16]}}, product_yy_7[2 * lane * 17 +: 17]};
            wire [18:0] xt_a = product_xt_7[2 * lane * 19 +: 19];
            wire [18:0] yt_a = product_yt_7[2 * lane * 19 +: 19];
            wire        in_a = lane_valid_7[2 * lane];
            wire [1:0]  sh_a = weight_7[2 * lane * 2 +: 2];

            if (2 * lane + 1 < LANES) begin : g_two
                wire [18:0] xx_b = {{2{product_xx_7[(2 * lane + 1) * 17 + 16]}}, product_xx_7[(2 * lane + 1) * 17 +: 17]};
                wire [18:0] xy_b = {{2{product_xy_7[(2 * lane + 1) * 17 + 16]}}, product_xy_7[(2 * lane + 1) * 17 +: 17]};
                wire [18:0] yy_b = {{2{product_yy_7[(2 * lane + 1) * 17 + 16]}}, product_yy_7[(2 * lane + 1) * 17 +: 17]};
                wire [18:0] xt_b = product_xt_7[(2 * lane + 1) * 19 +: 19];
                wire [18:0] yt_b = product_yt_7[(2 * lane + 1) * 19 +: 19];
                wire        in_b = lane_valid_7[2 * lane + 1];
                wire [1:0]  sh_b = weight_7[(2 * lane + 1) * 2 +: 2];

                always @(posedge clk) begin
                    pair_xx_8[lane * 22 +: 22] <= weighted(xx_a, in_a, sh_a) + weighted(xx_b, in_b, sh_b);
                    pair_xy_8[lane * 22 +: 22] <= weighted(xy_a, in_a, sh_a) + weighted(xy_b, in_b, sh_b);
                    pair_yy_8[lane * 22 +: 22] <= weighted(yy_a, in_a, sh_a) + weighted(yy_b, in_b, sh_b);
                    pair_xt_8[lane * 22 +: 22] <= weighted(xt_a, in_a, sh_a) + weighted(xt_b, in_b, sh_b);
                    pair_yt_8[lane * 22 +: 22] <= weighted(yt_a, in_a, sh_a) + weighted(yt_b, in_b, sh_b);
                end
            end else begin : g_one
                always @(posedge clk) begin
                    pair_xx_8[lane * 22 +: 22] <= weighted(xx_a, in_a, sh_a);
                    pair_xy_8[lane * 22 +: 22] <= weighted(xy_a, in_a, sh_a);
                    pair_yy_8[lane * 22 +: 22] <= weighted(yy_a, in_a, sh_a);
                    pair_xt_8[lane * 22 +: 22] <= weighted(xt_a, in_a, sh_a);
                    pair_yt_8[lane * 22 +: 22] <= weighted(yt_a, in_a, sh_a);
                end
            end
        end
    endgenerate

    // lane sum
    reg [23:0] total_xx;
    reg [23:0] total_xy;
    reg [23:0] total_yy;
    reg [23:0] total_xt;
    reg [23:0] total_yt;
    reg [23:0] total_xx_9;
    reg [23:0] total_xy_9;
    reg [23:0] total_yy_9;
    reg [23:0] total_xt_9;
    reg [23:0] total_yt_9;

    integer pair;

    always @(*) begin
        total_xx = 24'd0;
        total_xy = 24'd0;
        total_yy = 24'd0;
        total_xt = 24'd0;
        total_yt = 24'd0;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            total_xx = total_xx + {{2{pair_xx_8[pair * 22 + 21]}}, pair_xx_8[pair * 22 +: 22]};
            total_xy = total_xy + {{2{pair_xy_8[pair * 22 + 21]}}, pair_xy_8[pair * 22 +: 22]};
            total_yy = total_yy + {{2{pair_yy_8[pair * 22 + 21]}}, pair_yy_8[pair * 22 +: 22]};
            total_xt = total_xt + {{2{pair_xt_8[pair * 22 + 21]}}, pair_xt_8[pair * 22 +: 22]};
            total_yt = total_yt + {{2{pair_yt_8[pair * 22 + 21]}}, pair_yt_8[pair * 22 +: 22]};
        end
    end

    always @(posedge clk) begin
        total_xx_9 <= total_xx;
        total_xy_9 <= total_xy;
        total_yy_9 <= total_yy;
        total_xt_9 <= total_xt;
        total_yt_9 <= total_yt;
    end

    // group flags, products to lane sum
    reg [2:0] valid_pipe_q;
    reg [2:0] start_pipe;
    reg [2:0] end_pipe;
    reg [5:0] level_pipe;

    always @(posedge clk) begin
        if (rst)
            valid_pipe_q <= 3'd0;
        else
            valid_pipe_q <= {valid_pipe_q[1:0], group_valid};
    end

    always @(posedge clk) begin
        start_pipe <= {start_pipe[1:0], group_start};
        end_pipe   <= {end_pipe[1:0], group_end};
        level_pipe <= {level_pipe[3:0], group_level};
    end

    // window sums
    wire        add_group = valid_pipe_q[2];
    wire        first     = start_pipe[2];
    wire        sums_clk;
    reg  [31:0] xx_q;
    reg  [31:0] xy_q;
    reg  [31:0] yy_q;
    reg  [31:0] xt_q;
    reg  [31:0] yt_q;

    clock_gate u_sums_gate (
        .clk         (clk),
        .enable      (add_group),
        .test_enable (scan_en),
        .gated_clk   (sums_clk)
    );

    always @(posedge sums_clk) begin
        xx_q <= (first ? 32'd0 : xx_q) + {{8{total_xx_9[23]}}, total_xx_9};
        xy_q <= (first ? 32'd0 : xy_q) + {{8{total_xy_9[23]}}, total_xy_9};
        yy_q <= (first ? 32'd0 : yy_q) + {{8{total_yy_9[23]}}, total_yy_9};
        xt_q <= (first ? 32'd0 : xt_q) + {{8{total_xt_9[23]}}, total_xt_9};
        yt_q <= (first ? 32'd0 : yt_q) + {{8{total_yt_9[23]}}, total_yt_9};
    end

    always @(posedge clk) begin
        if (rst)
            sums_valid <= 1'b0;
        else
            sums_valid <= add_group & end_pipe[2];
    end

    always @(posedge clk) begin
        if (add_group & end_pipe[2])
            sums_level <= level_pipe[5:4];
    end

    assign sum_xx = xx_q;
    assign sum_xy = xy_q;
    assign sum_yy = yy_q;
    assign sum_xt = xt_q;
    assign sum_yt = yt_q;

endmodule
