// Solves the 2x2 system of one Lucas-Kanade iteration and applies the step to the displacement.
// One block-floating-point shift brings the diagonal to 15 bits, the determinant is inverted
// through a seeded table and one Newton step, and the step is clamped before and after the update.
// The pipeline has no stalls and takes a new set of sums every cycle.
module solver (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [1:0]  level,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sxx,
    input  wire [31:0] sxy,
    input  wire [31:0] syy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] sxt,
    input  wire [31:0] syt,
    input  wire [15:0] dx_in,
    input  wire [15:0] dy_in,
    output wire        out_valid,
    output wire [15:0] dx_out,
    output wire [15:0] dy_out
);

    // Stages
    //   1  diagonal plus ALPHA, shift k
    //   2  negated right sides, block shift, saturation of bx and by
    //   3  the six products
    //   4  det, nx, ny and the leading one p of det
    //   5  mantissa m and Newton table
    //   6  reciprocal r1
    //   7  nx * r1 and ny * r1 as two partial products each
    //   8  sum of the partial products
    //   9  shift by p + 8, step clamp, scale by level
    //   10 update and clamp
    localparam LATENCY = 10;
    localparam ALPHA = 32'd4096;
    localparam STEP_LIMIT = 14'd512;

    function [4:0] bit_length;
        input [29:0] value;
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 30; i = i + 1)
                if (value[i])
                    bit_length = i[4:0] + 5'd1;
        end
    endfunction

    // Newton table
    // Entry i is built at elaboration from SEED[i] = floor(2^31 / (32768 + 512 i + 256)).
    // With m = 32768 + 512 i + f the Newton step r0 + ((r0 * t) >> 31) equals
    // (r0 * 2^32 - m * r0^2) >> 31, so the table holds the base r0 * 2^32 - (32768 + 512 i) * r0^2
    // and r0^2, and stage 6 is left with a single 9 x 32 product. Bit 46 of every base is set
    // and bits 8:0 are zero, so only bits 45:9 are stored.
    /* verilator lint_off UNUSEDSIGNAL */
    function [63:0] seed;
        input [5:0] index;
        begin
            seed = 64'h8000_0000 / (64'd33024 + {49'd0, index, 9'd0});
        end
    endfunction

    function [36:0] newton_base;
        input [5:0] index;
        reg [63:0] value;
        begin
            value = (seed(index) << 32) - (64'd32768 + {49'd0, index, 9'd0}) * seed(index) * seed(index);
            newton_base = value[45:9];
        end
    endfunction

    function [31:0] seed_square;
        input [5:0] index;
        reg [63:0] value;
        begin
            value = seed(index) * seed(index);
            seed_square = value[31:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [36:0] base_table [0:63];
    wire [31:0] square_table [0:63];

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_table
            localparam [5:0] INDEX = entry;
            assign base_table[entry] = newton_base(INDEX);
            assign square_table[entry] = seed_square(INDEX);
        end
    endgenerate

    // Valid, level and displacement pipes
    reg [LATENCY-1:0] valid_q;

    always @(posedge clk) begin
        if (rst)
            valid_q <= {LATENCY{1'b0}};
        else
            valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end

    reg [15:0]  level_q;
    reg [287:0] displacement_q;

    always @(posedge clk) begin
        level_q <= {level_q[13:0], level};
        displacement_q <= {displacement_q[255:0], dy_in, dx_in};
    end

    wire [1:0]  level_q8 = level_q[15:14];
    wire [15:0] dy_q9 = displacement_q[287:272];
    wire [15:0] dx_q9 = displacement_q[271:256];

    // Stage 1
    // Sxx and Syy are never negative, so bit 31 is not read and the diagonal fits 32 bits.
    wire [31:0] diagonal_x = {1'b0, sxx[30:0]} + ALPHA;
    wire [31:0] diagonal_y = {1'b0, syy[30:0]} + ALPHA;
    wire [16:0] diagonal_top = diagonal_x[31:15] | diagonal_y[31:15];

    reg [31:0]        diagonal_x_q1;
    reg [31:0]        diagonal_y_q1;
    reg signed [31:0] sxy_q1;
    reg signed [31:0] sxt_q1;
    reg signed [31:0] syt_q1;
    reg [4:0]         k_q1;

    always @(posedge clk) begin
        diagonal_x_q1 <= diagonal_x;
        diagonal_y_q1 <= diagonal_y;
        sxy_q1 <= sxy;
        sxt_q1 <= sxt;
        syt_q1 <= syt;
        k_q1 <= bit_length({13'd0, diagonal_top});
    end

    // Stage 2
    wire [32:0]        sxy_extended = {sxy_q1[31], sxy_q1};
    wire signed [32:0] bx_unshifted = -{sxt_q1[31], sxt_q1};
    wire signed [32:0] by_unshifted = -{syt_q1[31], syt_q1};
    wire signed [32:0] bx_shifted = bx_unshifted >>> k_q1;
    wire signed [32:0] by_shifted = by_unshifted >>> k_q1;
    wire               bx_fits = bx_shifted[32:17] == {16{bx_shifted[32]}};
    wire               by_fits = by_shifted[32:17] == {16{by_shifted[32]}};

    reg [14:0]        a_q2;
    reg [14:0]        c_q2;
    reg signed [15:0] e_q2;
    reg signed [17:0] bx_q2;
    reg signed [17:0] by_q2;

    always @(posedge clk) begin
        a_q2 <= diagonal_x_q1[k_q1 +: 15];
        c_q2 <= diagonal_y_q1[k_q1 +: 15];
        e_q2 <= sxy_extended[{1'b0, k_q1} +: 16];
        bx_q2 <= bx_fits ? bx_shifted[17:0] : {bx_shifted[32], {17{~bx_shifted[32]}}};
        by_q2 <= by_fits ? by_shifted[17:0] : {by_shifted[32], {17{~by_shifted[32]}}};
    end

    // Stage 3
    wire signed [15:0] a_signed = {1'b0, a_q2};
    wire signed [15:0] c_signed = {1'b0, c_q2};

    reg [29:0]        ac_q3;
    reg [30:0]        ee_q3;
    reg signed [33:0] c_bx_q3;
    reg signed [33:0] e_by_q3;
    reg signed [33:0] a_by_q3;
    reg signed [33:0] e_bx_q3;

    always @(posedge clk) begin
        ac_q3 <= a_q2 * c_q2;
        ee_q3 <= e_q2 * e_q2;
        c_bx_q3 <= c_signed * bx_q2;
        e_by_q3 <= e_q2 * by_q2;
        a_by_q3 <= a_signed * by_q2;
        e_bx_q3 <= e_q2 * bx_q2;
    end

    // Stage 4
    // det stays below 2^30 whenever it is positive, and p is not used otherwise.
    wire signed [31:0] det = {2'b00, ac_q3} - {1'b0, ee_q3};

    reg [29:0]        det_q4;
    reg               det_positive_q4;
    reg [4:0]         p_q4;
    reg signed [33:0] nx_q4;
    reg signed [33:0] ny_q4;

    always @(posedge clk) begin
        det_q4 <= det[29:0];
        det_positive_q4 <= ~det[31] & (|det[30:0]);
        p_q4 <= bit_length(det[29:0]) - 5'd1;
        nx_q4 <= c_bx_q3 - e_by_q3;
        ny_q4 <= a_by_q3 - e_bx_q3;
    end

    // Stage 5
    // Bits 14:0 of m start at bit p of the padded det, for p above and below 15 alike.
    wire [45:0] det_padded = {1'b0, det_q4, 15'd0};
    wire [14:0] mantissa = det_padded[{1'b0, p_q4} +: 15];

    reg [36:0]        base_q5;
    reg [31:0]        square_q5;
    reg [8:0]         fraction_q5;
    reg [4:0]         p_q5;
    reg               det_positive_q5;
    reg signed [33:0] nx_q5;
    reg signed [33:0] ny_q5;

    always @(posedge clk) begin
        base_q5 <= base_table[mantissa[14:9]];
        square_q5 <= square_table[mantissa[14:9]];
        fraction_q5 <= mantissa[8:0];
        p_q5 <= p_q4;
        det_positive_q5 <= det_positive_q4;
        nx_q5 <= nx_q4;
        ny_q5 <= ny_q4;
    end

    // Stage 6
    // Bits 30:0 of the Newton sum only carry into r1.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [46:0] newton = {1'b1, base_q5, 9'd0} - fraction_q5 * square_q5;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0]        r1_q6;
    reg [4:0]         p_q6;
    reg               det_positive_q6;
    reg signed [33:0] nx_q6;
    reg signed [33:0] ny_q6;

    always @(posedge clk) begin
        r1_q6 <= newton[46:31];
        p_q6 <= p_q5;
        det_positive_q6 <= det_positive_q5;
        nx_q6 <= nx_q5;
        ny_q6 <= ny_q5;
    end

    // Stage 7
    wire signed [16:0] r1_signed = {1'b0, r1_q6};
    wire signed [16:0] nx_high = nx_q6[33:17];
    wire signed [16:0] ny_high = ny_q6[33:17];

    reg signed [32:0] x_high_q7;
    reg [32:0]        x_low_q7;
    reg signed [32:0] y_high_q7;
    reg [32:0]        y_low_q7;
    reg [4:0]         p_q7;
    reg               det_positive_q7;

    always @(posedge clk) begin
        x_high_q7 <= nx_high * r1_signed;
        x_low_q7 <= nx_q6[16:0] * r1_q6;
        y_high_q7 <= ny_high * r1_signed;
        y_low_q7 <= ny_q6[16:0] * r1_q6;
        p_q7 <= p_q6;
        det_positive_q7 <= det_positive_q6;
    end

    // Stage 8
    // Bits 7:0 of the products lie below the smallest shift.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [49:0] x_product_q8;
    reg signed [49:0] y_product_q8;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [4:0]         p_q8;
    reg               det_positive_q8;

    always @(posedge clk) begin
        x_product_q8 <= {x_high_q7, 17'd0} + {17'd0, x_low_q7};
        y_product_q8 <= {y_high_q7, 17'd0} + {17'd0, y_low_q7};
        p_q8 <= p_q7;
        det_positive_q8 <= det_positive_q7;
    end

    // Stage 9
    wire signed [41:0] x_quotient = $signed(x_product_q8[49:8]) >>> p_q8;
    wire signed [41:0] y_quotient = $signed(y_product_q8[49:8]) >>> p_q8;
    wire               x_fits = x_quotient[41:9] == {33{x_quotient[41]}};
    wire               y_fits = y_quotient[41:9] == {33{y_quotient[41]}};
    wire [13:0]        x_limit = x_quotient[41] ? -STEP_LIMIT : STEP_LIMIT;
    wire [13:0]        y_limit = y_quotient[41] ? -STEP_LIMIT : STEP_LIMIT;
    wire [13:0]        x_step = x_fits ? {{4{x_quotient[9]}}, x_quotient[9:0]} : x_limit;
    wire [13:0]        y_step = y_fits ? {{4{y_quotient[9]}}, y_quotient[9:0]} : y_limit;

    reg [13:0] x_step_q9;
    reg [13:0] y_step_q9;

    always @(posedge clk) begin
        x_step_q9 <= det_positive_q8 ? x_step << level_q8 : 14'd0;
        y_step_q9 <= det_positive_q8 ? y_step << level_q8 : 14'd0;
    end

    // Stage 10
    wire signed [16:0] dx_sum = {dx_q9[15], dx_q9} + {{3{x_step_q9[13]}}, x_step_q9};
    wire signed [16:0] dy_sum = {dy_q9[15], dy_q9} + {{3{y_step_q9[13]}}, y_step_q9};

    reg [15:0] dx_q10;
    reg [15:0] dy_q10;

    always @(posedge clk) begin
        if (dx_sum > 17'sd4095)
            dx_q10 <= 16'd4095;
        else if (dx_sum < -17'sd4096)
            dx_q10 <= -16'sd4096;
        else
            dx_q10 <= dx_sum[15:0];

        if (dy_sum > 17'sd1792)
            dy_q10 <= 16'd1792;
        else if (dy_sum < -17'sd1792)
            dy_q10 <= -16'sd1792;
        else
            dy_q10 <= dy_sum[15:0];
    end

    assign out_valid = valid_q[LATENCY-1];
    assign dx_out = dx_q10;
    assign dy_out = dy_q10;

endmodule
