// One lane of the warp: bilinear interpolation of the right strip, gain and offset
// correction and the three derivatives of one window pixel, in six stages. The
// interpolation is done as two small products per step, first along the row and
// then across rows, which gives exactly the four-weight sum.
module warp_lane (
    input  wire              clk,

    input  wire [11:0]       top_left,
    input  wire [11:0]       top_right,
    input  wire [11:0]       bottom_left,
    input  wire [11:0]       bottom_right,
    input  wire [11:0]       reference,
    input  wire [7:0]        reference_left,
    input  wire [7:0]        reference_right,
    input  wire [7:0]        reference_plus,
    input  wire [7:0]        reference_minus,
    input  wire              pyramid,

    input  wire [5:0]        fraction_x,
    input  wire [5:0]        fraction_y,
    input  wire [15:0]       gain,
    input  wire [15:0]       offset,

    output reg  [11:0]       interpolated,
    output reg  [11:0]       corrected,
    output reg  [11:0]       reference_out,
    output reg  [8:0]        gradient_x,
    output reg  [8:0]        gradient_y,
    output reg  [9:0]        temporal
);

    // differences
    reg  [12:0] top_step_1;
    reg  [13:0] cross_1;
    reg  [12:0] left_step_1;
    reg  [11:0] top_left_1;
    reg  [8:0]  gradient_x_1;
    reg  [8:0]  gradient_y_1;
    reg  [11:0] reference_1;
    reg         pyramid_1;

    always @(posedge clk) begin
        top_step_1   <= {1'b0, top_right} - {1'b0, top_left};
        cross_1      <= {2'b00, bottom_right} - {2'b00, bottom_left} - {2'b00, top_right} + {2'b00, top_left};
        left_step_1  <= {1'b0, bottom_left} - {1'b0, top_left};
        top_left_1   <= top_left;
        gradient_x_1 <= {1'b0, reference_right} - {1'b0, reference_left};
        gradient_y_1 <= {1'b0, reference_plus} - {1'b0, reference_minus};
        reference_1  <= reference;
        pyramid_1    <= pyramid;
    end

    // along the row
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] upper_sum    = $signed({9'd0, top_left_1}) * 21'sd64 +
                                      $signed(top_step_1) * $signed({1'b0, fraction_x});
    wire signed [20:0] vertical_sum = $signed(left_step_1) * 21'sd64 +
                                      $signed(cross_1) * $signed({1'b0, fraction_x});
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [18:0] upper_2;
    reg  [19:0] vertical_2;
    reg  [8:0]  gradient_x_2;
    reg  [8:0]  gradient_y_2;
    reg  [11:0] reference_2;
    reg         pyramid_2;

    always @(posedge clk) begin
        upper_2      <= upper_sum[18:0];
        vertical_2   <= vertical_sum[19:0];
        gradient_x_2 <= gradient_x_1;
        gradient_y_2 <= gradient_y_1;
        reference_2  <= reference_1;
        pyramid_2    <= pyramid_1;
    end

    // across rows, rounded to the level's pixel scale
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] sample = $signed({8'd0, upper_2}) * 27'sd64 +
                                $signed(vertical_2) * $signed({1'b0, fraction_y}) +
                                (pyramid_2 ? 27'sd1024 : 27'sd2048);
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [11:0] interpolated_3;
    reg  [8:0]  gradient_x_3;
    reg  [8:0]  gradient_y_3;
    reg  [11:0] reference_3;
    reg         pyramid_3;

    always @(posedge clk) begin
        interpolated_3 <= pyramid_2 ? {3'd0, sample[19:11]} : sample[23:12];
        gradient_x_3   <= gradient_x_2;
        gradient_y_3   <= gradient_y_2;
        reference_3    <= reference_2;
        pyramid_3      <= pyramid_2;
    end

    // gain
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] gained = gain * interpolated_3;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [15:0] gained_4;
    reg  [11:0] interpolated_4;
    reg  [8:0]  gradient_x_4;
    reg  [8:0]  gradient_y_4;
    reg  [11:0] reference_4;
    reg         pyramid_4;

    always @(posedge clk) begin
        gained_4       <= gained[27:12];
        interpolated_4 <= interpolated_3;
        gradient_x_4   <= gradient_x_3;
        gradient_y_4   <= gradient_y_3;
        reference_4    <= reference_3;
        pyramid_4      <= pyramid_3;
    end

    // offset and clamp
    wire [17:0] shifted_offset = pyramid_4 ? {{5{offset[15]}}, offset[15:3]} : {{2{offset[15]}}, offset};
    wire [17:0] offset_sum     = {2'b00, gained_4} + shifted_offset;
    wire [11:0] limit          = pyramid_4 ? 12'd511 : 12'd4095;
    wire        below          = offset_sum[17];
    wire        above          = ~below & (offset_sum[16:0] > {5'd0, limit});
    wire [11:0] clamped        = below ? 12'd0 : (above ? limit : offset_sum[11:0]);

    reg  [8:0]  warped_5;
    reg  [8:0]  gradient_x_5;
    reg  [8:0]  gradient_y_5;

    always @(posedge clk) begin
        corrected     <= clamped;
        warped_5      <= pyramid_4 ? clamped[8:0] : clamped[11:3];
        interpolated  <= interpolated_4;
        reference_out <= reference_4;
        gradient_x_5  <= gradient_x_4;
        gradient_y_5  <= gradient_y_4;
    end

    // temporal difference
    always @(posedge clk) begin
        temporal   <= {1'b0, warped_5} - {1'b0, reference_out[7:0], 1'b0};
        gradient_x <= gradient_x_5;
        gradient_y <= gradient_y_5;
    end

endmodule
