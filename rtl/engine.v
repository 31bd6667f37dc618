// Lucas-Kanade estimation engine shared by the five seams. The sequencer walks
// each estimated seam through its passes over window rows, and the fetch unit
// reads the seam's banks and sends one token per group of LANES pixels, which meets
// its read data in the gather stage after fixed delays. The lanes warp, correct and
// differentiate the pixels, the accumulator forms the window sums and the solver
// updates the displacement for the next iteration. The last pass streams the
// window's centre line to the blend unit.
module engine #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,

    input  wire                line_commit,
    // Rows repeat every 32 lines, so the low bits of the number are enough.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]         line_number,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                line_filled,
    input  wire [4:0]          built,
    output wire [4:0]          seam_done,
    output wire                engine_idle,
    input  wire                restart,

    output wire [2:0]          read_seam,
    output wire                read_ref_en,
    output wire [7:0]          read_ref_addr,
    output wire                read_even_en,
    output wire [7:0]          read_even_addr,
    output wire                read_odd_en,
    output wire [7:0]          read_odd_addr,
    output wire                read_pyr_en,
    output wire [7:0]          read_pyr_addr,
    input  wire [639:0]        ref_q,
    input  wire [319:0]        even_q,
    input  wire [319:0]        odd_q,
    input  wire [319:0]        pyr_q,

    input  wire [159:0]        init_displacement,
    output wire [159:0]        displacement,
    output wire [2:0]          current_seam,
    input  wire [15:0]         current_gain,
    input  wire [15:0]         current_offset,
    input  wire                output_room,

    output reg                 blend_valid,
    output reg  [2:0]          blend_seam,
    output reg  [5:0]          blend_column,
    output reg  [LANES*12-1:0] blend_ref,
    output reg  [LANES*12-1:0] blend_interp,
    output reg  [LANES*12-1:0] blend_corrected,
    output reg  [LANES-1:0]    blend_inside,
    output reg                 blend_last,
    output reg  [15:0]         blend_dx,
    output reg  [15:0]         blend_dy
);

    // input registers
    reg        line_commit_q;
    reg [6:0]  line_number_q;
    reg        line_filled_q;
    reg [4:0]  built_q;
    reg        output_room_q;
    reg        restart_q;
    reg [15:0] gain_q;
    reg [15:0] offset_q;

    always @(posedge clk) begin
        if (rst) begin
            line_commit_q <= 1'b0;
            built_q       <= 5'd0;
            output_room_q <= 1'b0;
            restart_q     <= 1'b0;
        end else begin
            line_commit_q <= line_commit;
            built_q       <= built;
            output_room_q <= output_room;
            restart_q     <= restart;
        end
    end

    always @(posedge clk) begin
        line_number_q <= line_number[6:0];
        line_filled_q <= line_filled;
        gain_q        <= current_gain;
        offset_q      <= current_offset;
    end

    // sequencer
    wire        solver_valid;
    wire [15:0] solver_dx;
    wire [15:0] solver_dy;
    wire [15:0] estimate_dx;
    wire [15:0] estimate_dy;
    wire        blend_finished;
    wire [4:0]  iteration_ix;
    wire [5:0]  iteration_fx;
    wire [5:0]  iteration_fy;

    wire        pass_free;
    wire        pass_load;
    wire        pass_compute;
    wire        pass_blend;
    wire        pass_prime;
    wire        pass_warp_prime;
    wire [1:0]  pass_level;
    wire        pass_down;
    wire        pass_reversal;
    wire        pass_start;
    wire        pass_end;
    wire        pass_timed;
    wire [3:0]  pass_row;
    wire [4:0]  pass_ref_row;
    wire [4:0]  pass_warp_row;
    wire [4:0]  pass_word_base;
    wire [2:0]  pass_offset;

    engine_sequencer u_sequencer (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .line_commit       (line_commit_q),
        .line_number       (line_number_q),
        .line_filled       (line_filled_q),
        .built             (built_q),
        .output_room       (output_room_q),
        .restart           (restart_q),
        .init_displacement (init_displacement),
        .seam_done         (seam_done),
        .engine_idle       (engine_idle),
        .current_seam      (current_seam),
        .displacement      (displacement),
        .solver_valid      (solver_valid),
        .solver_dx         (solver_dx),
        .solver_dy         (solver_dy),
        .estimate_dx       (estimate_dx),
        .estimate_dy       (estimate_dy),
        .blend_finished    (blend_finished),
        .iteration_ix      (iteration_ix),
        .iteration_fx      (iteration_fx),
        .iteration_fy      (iteration_fy),
        .pass_free         (pass_free),
        .pass_load         (pass_load),
        .pass_compute      (pass_compute),
        .pass_blend        (pass_blend),
        .pass_prime        (pass_prime),
        .pass_warp_prime   (pass_warp_prime),
        .pass_level        (pass_level),
        .pass_down         (pass_down),
        .pass_reversal     (pass_reversal),
        .pass_start        (pass_start),
        .pass_end          (pass_end),
        .pass_timed        (pass_timed),
        .pass_row          (pass_row),
        .pass_ref_row      (pass_ref_row),
        .pass_warp_row     (pass_warp_row),
        .pass_word_base    (pass_word_base),
        .pass_offset       (pass_offset)
    );

    assign read_seam = current_seam;

    // fetch
    wire [6:0]  strobe_fetch;
    wire [12:0] token_flags;
    wire        token_fetch_valid;
    wire [6:0]  token_column_fetch;
    wire [3:0]  token_row_fetch;
    wire [3:0]  token_ref_position_fetch;
    wire [3:0]  token_warp_position_fetch;

    engine_fetch #(
        .LANES (LANES)
    ) u_fetch (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .pass_load           (pass_load),
        .pass_free           (pass_free),
        .pass_compute        (pass_compute),
        .pass_blend          (pass_blend),
        .pass_prime          (pass_prime),
        .pass_warp_prime     (pass_warp_prime),
        .pass_level          (pass_level),
        .pass_down           (pass_down),
        .pass_reversal       (pass_reversal),
        .pass_start          (pass_start),
        .pass_end            (pass_end),
        .pass_timed          (pass_timed),
        .pass_row            (pass_row),
        .pass_ref_row        (pass_ref_row),
        .pass_warp_row       (pass_warp_row),
        .pass_word_base      (pass_word_base),
        .pass_offset         (pass_offset),
        .read_ref_en         (read_ref_en),
        .read_ref_addr       (read_ref_addr),
        .read_even_en        (read_even_en),
        .read_even_addr      (read_even_addr),
        .read_odd_en         (read_odd_en),
        .read_odd_addr       (read_odd_addr),
        .read_pyr_en         (read_pyr_en),
        .read_pyr_addr       (read_pyr_addr),
        .strobe_ref          (strobe_fetch[0]),
        .strobe_ref_zero     (strobe_fetch[1]),
        .strobe_prime        (strobe_fetch[2]),
        .strobe_prime_zero   (strobe_fetch[3]),
        .strobe_warp         (strobe_fetch[4]),
        .strobe_warp_zero    (strobe_fetch[5]),
        .strobe_level0       (strobe_fetch[6]),
        .token_valid         (token_fetch_valid),
        .token_compute       (token_flags[0]),
        .token_blend         (token_flags[1]),
        .token_prime         (token_flags[2]),
        .token_push_ref      (token_flags[3]),
        .token_push_warp     (token_flags[4]),
        .token_reversal      (token_flags[5]),
        .token_down          (token_flags[6]),
        .token_swap          (token_flags[7]),
        .token_last          (token_flags[8]),
        .token_start         (token_flags[9]),
        .token_end           (token_flags[10]),
        .token_level         (token_flags[12:11]),
        .token_column        (token_column_fetch),
        .token_row           (token_row_fetch),
        .token_ref_position  (token_ref_position_fetch),
        .token_warp_position (token_warp_position_fetch)
    );

    // Read data reach the slice read registers three cycles after the read is
    // registered here and the transport registers one cycle later, so strobes
    // are delayed by four cycles and tokens by five.
    wire [6:0] strobe_read;
    wire [6:0] strobe_window;

    engine_delay #(
        .WIDTH (7),
        .DEPTH (3),
        .RESET (1)
    ) u_strobe_read (
        .clk (clk),
        .rst (rst),
        .d   (strobe_fetch),
        .q   (strobe_read)
    );

    engine_delay #(
        .WIDTH (7),
        .DEPTH (1),
        .RESET (1)
    ) u_strobe_window (
        .clk (clk),
        .rst (rst),
        .d   (strobe_read),
        .q   (strobe_window)
    );

    wire token_valid;

    engine_delay #(
        .WIDTH (1),
        .DEPTH (5),
        .RESET (1)
    ) u_token_valid (
        .clk (clk),
        .rst (rst),
        .d   (token_fetch_valid),
        .q   (token_valid)
    );

    wire [12:0] token_control;
    wire [6:0]  token_column;
    wire [3:0]  token_row;
    wire [3:0]  token_ref_position;
    wire [3:0]  token_warp_position;

    engine_delay #(
        .WIDTH (32),
        .DEPTH (5),
        .RESET (0)
    ) u_token (
        .clk (clk),
        .rst (rst),
        .d   ({token_flags[12:0], token_column_fetch, token_row_fetch,
               token_ref_position_fetch, token_warp_position_fetch}),
        .q   ({token_control, token_column, token_row, token_ref_position, token_warp_position})
    );

    // transport registers
    wire read_level0 = strobe_read[6];
    wire read_ref    = read_level0 & (strobe_read[0] | strobe_read[2]);
    wire read_warp   = read_level0 & strobe_read[4];
    wire read_pyr    = ~read_level0 & (strobe_read[0] | strobe_read[2] | strobe_read[4]);
    wire ref_transport_clk;
    wire warp_transport_clk;
    wire pyr_transport_clk;

    reg [127:0] ref_data_q;
    reg [63:0]  even_data_q;
    reg [63:0]  odd_data_q;
    reg [63:0]  pyr_data_q;

    clock_gate u_ref_transport_gate (
        .clk         (clk),
        .enable      (read_ref),
        .test_enable (scan_en),
        .gated_clk   (ref_transport_clk)
    );

    clock_gate u_warp_transport_gate (
        .clk         (clk),
        .enable      (read_warp),
        .test_enable (scan_en),
        .gated_clk   (warp_transport_clk)
    );

    clock_gate u_pyr_transport_gate (
        .clk         (clk),
        .enable      (read_pyr),
        .test_enable (scan_en),
        .gated_clk   (pyr_transport_clk)
    );

    // seam select, with the unused seam numbers padded out
    wire [1023:0] ref_all  = {384'd0, ref_q};
    wire [511:0]  even_all = {192'd0, even_q};
    wire [511:0]  odd_all  = {192'd0, odd_q};
    wire [511:0]  pyr_all  = {192'd0, pyr_q};

    always @(posedge ref_transport_clk) begin
        ref_data_q <= ref_all[current_seam * 128 +: 128];
    end

    always @(posedge warp_transport_clk) begin
        even_data_q <= even_all[current_seam * 64 +: 64];
        odd_data_q  <= odd_all[current_seam * 64 +: 64];
    end

    always @(posedge pyr_transport_clk) begin
        pyr_data_q <= pyr_all[current_seam * 64 +: 64];
    end

    // gather
    wire [LANES*12-1:0] top_left;
    wire [LANES*12-1:0] top_right;
    wire [LANES*12-1:0] bottom_left;
    wire [LANES*12-1:0] bottom_right;
    wire [LANES*12-1:0] reference;
    wire [LANES*8-1:0]  reference_left;
    wire [LANES*8-1:0]  reference_right;
    wire [LANES*8-1:0]  reference_plus;
    wire [LANES*8-1:0]  reference_minus;
    wire [LANES-1:0]    lane_valid;
    wire [LANES*2-1:0]  weight;
    wire                operand_valid;
    wire                operand_compute;
    wire                operand_blend;
    wire                operand_start;
    wire                operand_end;
    wire                operand_last;
    wire [1:0]          operand_level;
    wire [5:0]          operand_column;

    engine_gather #(
        .LANES (LANES)
    ) u_gather (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .strobe_ref          (strobe_window[0]),
        .strobe_ref_zero     (strobe_window[1]),
        .strobe_prime        (strobe_window[2]),
        .strobe_prime_zero   (strobe_window[3]),
        .strobe_warp         (strobe_window[4]),
        .strobe_warp_zero    (strobe_window[5]),
        .strobe_level0       (strobe_window[6]),
        .ref_data            (ref_data_q),
        .even_data           (even_data_q),
        .odd_data            (odd_data_q),
        .pyr_data            (pyr_data_q),
        .token_valid         (token_valid),
        .token_compute       (token_control[0]),
        .token_blend         (token_control[1]),
        .token_prime         (token_control[2]),
        .token_push_ref      (token_control[3]),
        .token_push_warp     (token_control[4]),
        .token_reversal      (token_control[5]),
        .token_down          (token_control[6]),
        .token_swap          (token_control[7]),
        .token_last          (token_control[8]),
        .token_start         (token_control[9]),
        .token_end           (token_control[10]),
        .token_level         (token_control[12:11]),
        .token_column        (token_column),
        .token_row           (token_row),
        .token_ref_position  (token_ref_position),
        .token_warp_position (token_warp_position),
        .iteration_ix        (iteration_ix),
        .fraction_x_nonzero  (|iteration_fx),
        .top_left            (top_left),
        .top_right           (top_right),
        .bottom_left         (bottom_left),
        .bottom_right        (bottom_right),
        .reference           (reference),
        .reference_left      (reference_left),
        .reference_right     (reference_right),
        .reference_plus      (reference_plus),
        .reference_minus     (reference_minus),
        .lane_valid              (lane_valid),
        .weight              (weight),
        .operand_valid       (operand_valid),
        .operand_compute     (operand_compute),
        .operand_blend       (operand_blend),
        .operand_start       (operand_start),
        .operand_end         (operand_end),
        .operand_last        (operand_last),
        .operand_level       (operand_level),
        .operand_column      (operand_column)
    );

    // lanes
    wire [LANES*12-1:0] interpolated;
    wire [LANES*12-1:0] corrected;
    wire [LANES*12-1:0] reference_out;
    wire [LANES*9-1:0]  gradient_x;
    wire [LANES*9-1:0]  gradient_y;
    wire [LANES*10-1:0] temporal;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            warp_lane u_lane (
                .clk             (clk),
                .top_left        (top_left[lane * 12 +: 12]),
                .top_right       (top_right[lane * 12 +: 12]),
                .bottom_left     (bottom_left[lane * 12 +: 12]),
                .bottom_right    (bottom_right[lane * 12 +: 12]),
                .reference       (reference[lane * 12 +: 12]),
                .reference_left  (reference_left[lane * 8 +: 8]),
                .reference_right (reference_right[lane * 8 +: 8]),
                .reference_plus  (reference_plus[lane * 8 +: 8]),
                .reference_minus (reference_minus[lane * 8 +: 8]),
                .pyramid         (operand_level != 2'd0),
                .fraction_x      (iteration_fx),
                .fraction_y      (iteration_fy),
                .gain            (gain_q),
                .offset          (offset_q),
                .interpolated    (interpolated[lane * 12 +: 12]),
                .corrected       (corrected[lane * 12 +: 12]),
                .reference_out   (reference_out[lane * 12 +: 12]),
                .gradient_x      (gradient_x[lane * 9 +: 9]),
                .gradient_y      (gradient_y[lane * 9 +: 9]),
                .temporal        (temporal[lane * 10 +: 10])
            );
        end
    endgenerate

    // group flags alongside the lanes
    wire               group_valid_5;
    wire               group_valid_6;
    wire [12:0]        group_flags_5;
    wire [LANES*3-1:0] lane_flags_5;
    wire [4:0]         group_flags_6;
    wire [LANES*3-1:0] lane_flags_6;

    engine_delay #(
        .WIDTH (1),
        .DEPTH (5),
        .RESET (1)
    ) u_group_valid (
        .clk (clk),
        .rst (rst),
        .d   (operand_valid),
        .q   (group_valid_5)
    );

    engine_delay #(
        .WIDTH (1),
        .DEPTH (1),
        .RESET (1)
    ) u_group_valid_last (
        .clk (clk),
        .rst (rst),
        .d   (group_valid_5),
        .q   (group_valid_6)
    );

    engine_delay #(
        .WIDTH (13 + LANES * 3),
        .DEPTH (5),
        .RESET (0)
    ) u_group_flags (
        .clk (clk),
        .rst (rst),
        .d   ({operand_compute, operand_blend, operand_start, operand_end, operand_last,
               operand_level, operand_column, lane_valid, weight}),
        .q   ({group_flags_5, lane_flags_5})
    );

    wire       compute_5 = group_flags_5[12];
    wire       blend_5   = group_flags_5[11];
    wire       start_5   = group_flags_5[10];
    wire       end_5     = group_flags_5[9];
    wire       last_5    = group_flags_5[8];
    wire [1:0] level_5   = group_flags_5[7:6];
    wire [5:0] column_5  = group_flags_5[5:0];

    engine_delay #(
        .WIDTH (5 + LANES * 3),
        .DEPTH (1),
        .RESET (0)
    ) u_group_flags_last (
        .clk (clk),
        .rst (rst),
        .d   ({compute_5, start_5, end_5, level_5, lane_flags_5}),
        .q   ({group_flags_6, lane_flags_6})
    );

    wire       compute_6 = group_flags_6[4];
    wire       start_6   = group_flags_6[3];
    wire       end_6     = group_flags_6[2];
    wire [1:0] level_6   = group_flags_6[1:0];

    // window sums and solver
    wire        sums_valid;
    wire [1:0]  sums_level;
    wire [31:0] sum_xx;
    wire [31:0] sum_xy;
    wire [31:0] sum_yy;
    wire [31:0] sum_xt;
    wire [31:0] sum_yt;

    gradient_accumulator #(
        .LANES (LANES)
    ) u_accumulator (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .gradient_x  (gradient_x),
        .gradient_y  (gradient_y),
        .temporal    (temporal),
        .lane_valid      (lane_flags_6[LANES*3-1:LANES*2]),
        .weight      (lane_flags_6[LANES*2-1:0]),
        .group_valid (group_valid_6 & compute_6),
        .group_start (start_6),
        .group_end   (end_6),
        .group_level (level_6),
        .sums_valid  (sums_valid),
        .sums_level  (sums_level),
        .sum_xx      (sum_xx),
        .sum_xy      (sum_xy),
        .sum_yy      (sum_yy),
        .sum_xt      (sum_xt),
        .sum_yt      (sum_yt)
    );

    solver u_solver (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (sums_valid),
        .level     (sums_level),
        .sxx       (sum_xx),
        .sxy       (sum_xy),
        .syy       (sum_yy),
        .sxt       (sum_xt),
        .syt       (sum_yt),
        .dx_in     (estimate_dx),
        .dy_in     (estimate_dy),
        .out_valid (solver_valid),
        .dx_out    (solver_dx),
        .dy_out    (solver_dy)
    );

    // blend pass to the blend unit
    wire blend_group = group_valid_5 & blend_5;
    wire blend_clk;

    clock_gate u_blend_gate (
        .clk         (clk),
        .enable      (blend_group),
        .test_enable (scan_en),
        .gated_clk   (blend_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            blend_valid <= 1'b0;
            blend_last  <= 1'b0;
        end else begin
            blend_valid <= blend_group;
            blend_last  <= blend_group & last_5;
        end
    end

    always @(posedge blend_clk) begin
        blend_seam      <= current_seam;
        blend_column    <= column_5;
        blend_ref       <= reference_out;
        blend_interp    <= interpolated;
        blend_corrected <= corrected;
        blend_inside    <= lane_flags_5[LANES*3-1:LANES*2];
        blend_dx        <= estimate_dx;
        blend_dy        <= estimate_dy;
    end

    assign blend_finished = blend_last;

endmodule
