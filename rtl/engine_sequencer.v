// Steps the engine through each committed line seam by seam, and an estimated seam
// through levels 2, 1 and 0 with three iterations each and the blend pass. Each
// iteration is a list of passes over window rows, preceded at each level by a pass
// that primes the two reference rows above the window, and at levels 1 and 2 by
// one that primes the warped row. Iterations alternate downwards and upwards, so
// the rows left in the row buffers by one iteration start the next. A pass that
// depends on the displacement waits for the solver's update.
module engine_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         line_commit,
    input  wire [6:0]   line_number,
    input  wire         line_filled,
    input  wire [4:0]   built,
    input  wire         output_room,
    input  wire         restart,
    input  wire [159:0] init_displacement,

    output reg  [4:0]   seam_done,
    output reg          engine_idle,
    output reg  [2:0]   current_seam,
    output wire [159:0] displacement,

    input  wire         solver_valid,
    input  wire [15:0]  solver_dx,
    input  wire [15:0]  solver_dy,
    output reg  [15:0]  estimate_dx,
    output reg  [15:0]  estimate_dy,

    input  wire         blend_finished,

    output reg  [4:0]   iteration_ix,
    output reg  [5:0]   iteration_fx,
    output reg  [5:0]   iteration_fy,

    input  wire         pass_free,
    output wire         pass_load,
    output reg          pass_compute,
    output reg          pass_blend,
    output reg          pass_prime,
    output reg          pass_warp_prime,
    output reg  [1:0]   pass_level,
    output reg          pass_down,
    output reg          pass_reversal,
    output reg          pass_start,
    output reg          pass_end,
    output reg          pass_timed,
    output reg  [3:0]   pass_row,
    output reg  [4:0]   pass_ref_row,
    output reg  [4:0]   pass_warp_row,
    output reg  [4:0]   pass_word_base,
    output reg  [2:0]   pass_offset
);

    // The output FIFO sees the blended strip a few cycles after the engine sends
    // it, so output_room is ignored for this many cycles after a blend pass.
    localparam ROOM_GUARD = 4'd8;

    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_SEAM     = 3'd1;
    localparam [2:0] S_ESTIMATE = 3'd2;
    localparam [2:0] S_DRAIN    = 3'd3;
    localparam [2:0] S_NEXT     = 3'd4;

    localparam [1:0] P_PRIME     = 2'd0;
    localparam [1:0] P_WARP      = 2'd1;
    localparam [1:0] P_COMPUTE   = 2'd2;
    localparam [1:0] P_BLEND     = 2'd3;

    // committed lines
    reg        waiting_q;
    reg [6:0]  waiting_number_q;
    reg        waiting_filled_q;
    reg [4:0]  built_seen_q;
    reg        filled_q;
    wire       number_clk;

    clock_gate u_number_gate (
        .clk         (clk),
        .enable      (line_commit),
        .test_enable (scan_en),
        .gated_clk   (number_clk)
    );

    always @(posedge number_clk) begin
        waiting_number_q <= line_number;
        waiting_filled_q <= line_filled;
    end

    reg  [2:0] state_q;
    wire       take_line = (state_q == S_IDLE) & waiting_q;

    always @(posedge clk) begin
        if (rst) begin
            waiting_q    <= 1'b0;
            built_seen_q <= 5'd0;
            filled_q     <= 1'b0;
        end else begin
            if (line_commit)
                waiting_q <= 1'b1;
            else if (take_line)
                waiting_q <= 1'b0;

            if (line_commit)
                built_seen_q <= 5'd0;
            else
                built_seen_q <= built_seen_q | built;

            if (restart)
                filled_q <= 1'b0;
            else if (line_commit)
                filled_q <= line_filled;
        end
    end

    // Window bases of the line being estimated: the first reference row of each
    // level's window, modulo 32.
    reg        line_filled_q;
    reg  [4:0] base0_q;
    reg  [4:0] base1_q;
    reg  [4:0] base2_q;
    wire       line_clk;

    // The newest level-2 row is floor((n - 6) / 4), so the two low bits drop out.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  newest2 = waiting_number_q - 7'd6;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (take_line),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        line_filled_q <= waiting_filled_q;
        base0_q       <= waiting_number_q[4:0] - 5'd23;
        base1_q       <= waiting_number_q[5:1] - 5'd12;
        base2_q       <= newest2[6:2] - 5'd5;
    end

    // seam flow
    reg  [3:0] guard_q;
    reg        blend_seen_q;
    reg  [1:0] phase_q;
    reg        finished_q;
    wire       room_ok    = output_room & (guard_q == 4'd0);
    wire [7:0] built_all  = {3'b000, built_seen_q};
    wire       seam_built = built_all[current_seam];
    wire       skip_seam  = (state_q == S_SEAM) & seam_built & ~line_filled_q;
    wire       start_seam = (state_q == S_SEAM) & seam_built & line_filled_q & room_ok;
    wire       end_seam   = (state_q == S_DRAIN) & blend_seen_q;

    always @(posedge clk) begin
        if (rst) begin
            state_q      <= S_IDLE;
            current_seam <= 3'd0;
            seam_done    <= 5'd0;
            engine_idle  <= 1'b0;
            guard_q      <= 4'd0;
            blend_seen_q <= 1'b0;
        end else begin
            seam_done   <= 5'd0;
            engine_idle <= (state_q == S_IDLE) & ~waiting_q & ~line_commit;

            if (end_seam)
                guard_q <= ROOM_GUARD;
            else if (guard_q != 4'd0)
                guard_q <= guard_q - 4'd1;

            if (start_seam)
                blend_seen_q <= 1'b0;
            else if (blend_finished)
                blend_seen_q <= 1'b1;

            case (state_q)
                S_IDLE: begin
                    if (waiting_q) begin
                        current_seam <= 3'd0;
                        state_q      <= S_SEAM;
                    end
                end
                S_SEAM: begin
                    if (skip_seam) begin
                        seam_done[current_seam] <= 1'b1;
                        state_q                 <= S_NEXT;
                    end else if (start_seam) begin
                        state_q <= S_ESTIMATE;
                    end
                end
                S_ESTIMATE: begin
                    if (finished_q & pass_free)
                        state_q <= S_DRAIN;
                end
                S_DRAIN: begin
                    if (end_seam) begin
                        seam_done[current_seam] <= 1'b1;
                        state_q                 <= S_NEXT;
                    end
                end
                default: begin
                    if (current_seam == 3'd4) begin
                        state_q <= S_IDLE;
                    end else begin
                        current_seam <= current_seam + 3'd1;
                        state_q      <= S_SEAM;
                    end
                end
            endcase
        end
    end

    // per-seam displacement
    function [15:0] clamp_dx;
        input [15:0] value;
        begin
            if ($signed(value) < -16'sd4096)
                clamp_dx = 16'hF000;
            else if ($signed(value) > 16'sd4095)
                clamp_dx = 16'h0FFF;
            else
                clamp_dx = value;
        end
    endfunction

    function [15:0] clamp_dy;
        input [15:0] value;
        begin
            if ($signed(value) < -16'sd1792)
                clamp_dy = 16'hF900;
            else if ($signed(value) > 16'sd1792)
                clamp_dy = 16'h0700;
            else
                clamp_dy = value;
        end
    endfunction

    reg  [3:0] solver_count_q;
    wire       final_update = solver_valid & (solver_count_q == 4'd8);

    genvar seam;
    generate
        for (seam = 0; seam < 5; seam = seam + 1) begin : g_seam
            reg  [15:0] dx_q;
            reg  [15:0] dy_q;
            wire        load = ~filled_q | (final_update & (current_seam == seam));
            wire        seam_clk;

            clock_gate u_seam_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (seam_clk)
            );

            always @(posedge seam_clk) begin
                if (!filled_q) begin
                    dx_q <= clamp_dx(init_displacement[seam * 32 +: 16]);
                    dy_q <= clamp_dy(init_displacement[seam * 32 + 16 +: 16]);
                end else begin
                    dx_q <= solver_dx;
                    dy_q <= solver_dy;
                end
            end

            assign displacement[seam * 32 +: 32] = {dy_q, dx_q};
        end
    endgenerate

    // Displacement of the estimate and the constants derived from it for the
    // next iteration, taken from the seam state at the start and from the solver.
    wire [255:0] displacement_all = {96'd0, displacement};
    wire [15:0]  stored_dx = displacement_all[current_seam * 32 +: 16];
    wire [15:0]  stored_dy = displacement_all[current_seam * 32 + 16 +: 16];
    wire        update    = start_seam | solver_valid;
    wire [15:0] source_dx = start_seam ? stored_dx : solver_dx;
    wire [15:0] source_dy = start_seam ? stored_dy : solver_dy;
    wire [3:0]  count_next = start_seam ? 4'd0 : solver_count_q + 4'd1;
    wire [1:0]  next_level = (count_next < 4'd3) ? 2'd2 : ((count_next < 4'd6) ? 2'd1 : 2'd0);

    // Only the integer part and the six interpolation bits are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] scaled_dx = $signed(source_dx) >>> next_level;
    wire [15:0] scaled_dy = $signed(source_dy) >>> next_level;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  whole_x   = scaled_dx[12:8];
    wire [3:0]  whole_y   = scaled_dy[11:8];

    reg  [3:0]  iteration_iy;
    reg         derived_new_q;
    reg         disp_ready_q;
    wire        update_clk;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk) begin
        estimate_dx    <= source_dx;
        estimate_dy    <= source_dy;
        solver_count_q <= count_next;
        iteration_ix   <= whole_x;
        iteration_iy   <= whole_y;
        iteration_fx   <= scaled_dx[7:2];
        iteration_fy   <= scaled_dy[7:2];
        if (next_level == 2'd0) begin
            pass_word_base <= {{2{whole_x[4]}}, whole_x[4:2]};
            pass_offset    <= {1'b0, whole_x[1:0]};
        end else begin
            pass_word_base <= {{3{whole_x[4]}}, whole_x[4:3]};
            pass_offset    <= whole_x[2:0];
        end
    end

    // pending pass
    reg  [1:0] level_q;
    reg  [1:0] iteration_q;
    reg  [3:0] index_q;
    reg        stale_q;

    wire [3:0] index_last = (level_q == 2'd0) ? 4'd15 : ((level_q == 2'd1) ? 4'd7 : 4'd3);
    wire       ready      = (state_q == S_ESTIMATE) & ~finished_q & ~stale_q & (~pass_timed | disp_ready_q);

    assign pass_load = ready & pass_free;

    always @(posedge clk) begin
        if (rst) begin
            finished_q    <= 1'b0;
            stale_q       <= 1'b1;
            derived_new_q <= 1'b0;
            disp_ready_q  <= 1'b0;
        end else begin
            derived_new_q <= update;
            stale_q       <= start_seam | pass_load;

            if (start_seam | (pass_load & pass_timed))
                disp_ready_q <= 1'b0;
            else if (derived_new_q)
                disp_ready_q <= 1'b1;

            if (start_seam)
                finished_q <= 1'b0;
            else if (pass_load & (phase_q == P_BLEND))
                finished_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start_seam) begin
            phase_q     <= P_PRIME;
            level_q     <= 2'd2;
            iteration_q <= 2'd0;
            index_q     <= 4'd0;
        end else if (pass_load) begin
            case (phase_q)
                P_PRIME: begin
                    phase_q <= (level_q == 2'd0) ? P_COMPUTE : P_WARP;
                    index_q <= 4'd0;
                end
                P_WARP: begin
                    phase_q <= P_COMPUTE;
                    index_q <= 4'd0;
                end
                P_COMPUTE: begin
                    index_q <= index_q + 4'd1;
                    if (index_q == index_last) begin
                        index_q <= 4'd0;
                        if (iteration_q != 2'd2) begin
                            iteration_q <= iteration_q + 2'd1;
                            phase_q     <= (level_q == 2'd0) ? P_COMPUTE : P_WARP;
                        end else if (level_q != 2'd0) begin
                            level_q     <= level_q - 2'd1;
                            iteration_q <= 2'd0;
                            phase_q     <= P_PRIME;
                        end else begin
                            phase_q <= P_BLEND;
                        end
                    end
                end
                default: begin
                    phase_q <= P_BLEND;
                end
            endcase
        end
    end

    // Description of the pending pass. Rows are absolute modulo 32 at every level.
    wire       down      = (iteration_q != 2'd1);
    wire [3:0] row       = down ? index_q : index_last - index_q;
    wire [4:0] base      = (level_q == 2'd0) ? base0_q : ((level_q == 2'd1) ? base1_q : base2_q);
    wire [4:0] height    = {1'b0, index_last} + 5'd1;
    wire       is_prime   = (phase_q == P_PRIME);
    wire       is_warp    = (phase_q == P_WARP);
    wire       is_compute = (phase_q == P_COMPUTE);
    wire       is_blend   = (phase_q == P_BLEND);

    wire [4:0] ref_row_compute = down ? base + {1'b0, row} + 5'd1 : base + {1'b0, row} - 5'd1;
    wire [4:0] ref_row         = is_prime ? base : (is_blend ? base0_q + 5'd7 : ref_row_compute);

    reg  [4:0] warp_step;

    always @(*) begin
        if (is_blend)
            warp_step = 5'd7;
        else if (is_warp)
            warp_step = down ? 5'd0 : height;
        else if (level_q == 2'd0)
            warp_step = {1'b0, row};
        else
            warp_step = {1'b0, row} + {4'd0, down};
    end

    wire [4:0] warp_base = is_blend ? base0_q : base;
    wire [4:0] warp_row  = warp_base + warp_step + {iteration_iy[3], iteration_iy};

    always @(posedge clk) begin
        pass_compute    <= is_compute;
        pass_blend      <= is_blend;
        pass_prime      <= is_prime;
        pass_warp_prime <= is_warp;
        pass_level      <= is_blend ? 2'd0 : level_q;
        pass_down       <= down;
        pass_reversal   <= is_compute & (iteration_q != 2'd0) & (index_q == 4'd0);
        pass_start      <= is_compute & (index_q == 4'd0);
        pass_end        <= is_compute & (index_q == index_last);
        pass_timed      <= is_warp | is_blend | (is_compute & (level_q == 2'd0) & (index_q == 4'd0));
        pass_row        <= row;
        pass_ref_row    <= ref_row;
        pass_warp_row   <= warp_row;
    end

endmodule
