// The blend unit keeps every seam's gain and offset, blends the centre line
// that the engine streams after its last level-0 iteration, and returns the
// blended strip and the seam's record to the ISP. Each column is feathered from
// the left strip into the corrected right strip and written to the output FIFO,
// while the tracker sums the column errors. After the pass the record is loaded
// with the gain and offset that were used, and the seam's state takes one LMS step.
module gain_blend #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,

    input  wire                line_filled,
    input  wire                restart,
    input  wire [159:0]        init_gain_offset,
    output wire [159:0]        gain_offset,

    input  wire [2:0]          current_seam,
    output reg  [15:0]         current_gain,
    output reg  [15:0]         current_offset,

    input  wire                blend_valid,
    input  wire [2:0]          blend_seam,
    input  wire [5:0]          blend_column,
    input  wire [LANES*12-1:0] blend_ref,
    // The tracker only takes the upper eight bits of the interpolated value.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES*12-1:0] blend_interp,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [LANES*12-1:0] blend_corrected,
    input  wire [LANES-1:0]    blend_inside,
    input  wire                blend_last,
    input  wire [15:0]         blend_dx,
    input  wire [15:0]         blend_dy,

    output reg                 output_room,
    output reg                 output_empty,

    output wire                isp_strip_valid,
    input  wire                isp_strip_ready,
    output wire [47:0]         isp_strip_data,
    output wire [2:0]          isp_strip_seam,
    output wire                isp_strip_last,

    output reg                 isp_record_valid,
    input  wire                isp_record_ready,
    output reg  [63:0]         isp_record_data,
    output reg  [2:0]          isp_record_seam
);

    // Input registers
    reg                in_valid_q;
    reg                pass_open_q;
    reg                in_first_q;
    reg                in_last_q;
    reg [2:0]          in_seam_q;
    reg [5:0]          in_column_q;
    reg [LANES*12-1:0] in_ref_q;
    reg [LANES*8-1:0]  in_luma_q;
    reg [LANES*12-1:0] in_corrected_q;
    reg [LANES-1:0]    in_inside_q;
    reg [15:0]         pass_dx_q;
    reg [15:0]         pass_dy_q;
    wire               in_clk;
    wire               displacement_clk;

    clock_gate u_in_gate (
        .clk         (clk),
        .enable      (blend_valid),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    clock_gate u_displacement_gate (
        .clk         (clk),
        .enable      (blend_valid & blend_last),
        .test_enable (scan_en),
        .gated_clk   (displacement_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            in_valid_q  <= 1'b0;
            pass_open_q <= 1'b0;
        end else begin
            in_valid_q <= blend_valid;
            if (blend_valid)
                pass_open_q <= ~blend_last;
        end
    end

    wire [LANES*8-1:0] blend_luma;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_luma
            assign blend_luma[lane * 8 +: 8] = blend_interp[lane * 12 + 4 +: 8];
        end
    endgenerate

    always @(posedge in_clk) begin
        in_first_q     <= ~pass_open_q;
        in_last_q      <= blend_last;
        in_seam_q      <= blend_seam;
        in_column_q    <= blend_column;
        in_ref_q       <= blend_ref;
        in_luma_q      <= blend_luma;
        in_corrected_q <= blend_corrected;
        in_inside_q    <= blend_inside;
    end

    always @(posedge displacement_clk) begin
        pass_dx_q <= blend_dx;
        pass_dy_q <= blend_dy;
    end

    // Pipeline control
    reg       lane_valid_q;
    reg       product_valid_q;
    reg       sum_valid_q;
    reg       total_done_q;
    reg       update_valid_q;
    reg [1:0] lane_flags_q;
    reg [1:0] product_flags_q;
    reg [1:0] sum_flags_q;
    reg [2:0] lane_seam_q;
    reg [2:0] product_seam_q;
    reg [2:0] sum_seam_q;
    reg [5:0] lane_column_q;
    reg [5:0] product_column_q;

    always @(posedge clk) begin
        if (rst) begin
            lane_valid_q    <= 1'b0;
            product_valid_q <= 1'b0;
            sum_valid_q     <= 1'b0;
            total_done_q    <= 1'b0;
            update_valid_q  <= 1'b0;
        end else begin
            lane_valid_q    <= in_valid_q;
            product_valid_q <= lane_valid_q;
            sum_valid_q     <= product_valid_q;
            total_done_q    <= sum_valid_q & sum_flags_q[1];
            update_valid_q  <= total_done_q;
        end
    end

    // {last, first} and the seam ride along with the data
    always @(posedge clk) begin
        lane_flags_q     <= {in_last_q, in_first_q};
        product_flags_q  <= lane_flags_q;
        sum_flags_q      <= product_flags_q;
        lane_seam_q      <= in_seam_q;
        product_seam_q   <= lane_seam_q;
        sum_seam_q       <= product_seam_q;
        lane_column_q    <= in_column_q;
        product_column_q <= lane_column_q;
    end

    // Per lane: error, feather weight, products, blended pixel
    wire               lane_clk;
    wire               product_clk;
    wire [LANES-1:0]   product_written;
    wire [LANES*12-1:0] blended;
    wire [LANES*13-1:0] live_error;
    wire [LANES*21-1:0] live_weighted;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (in_valid_q),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (lane_valid_q),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [11:0] reference = in_ref_q[lane * 12 +: 12];
            wire [11:0] corrected = in_corrected_q[lane * 12 +: 12];
            localparam [6:0] LANE_OFFSET = lane;
            wire [6:0]  column    = {1'b0, in_column_q} + LANE_OFFSET;

            // Columns from 32 on weigh one more, so that column 63 is all right strip.
            wire [6:0] feather = {1'b0, column[5:0]} + {6'd0, column[5]};

            reg               written_q;
            reg               live_q;
            reg [11:0]        reference_q;
            reg signed [12:0] error_q;
            reg [6:0]         feather_q;
            reg [7:0]         luma_q;

            always @(posedge lane_clk) begin
                written_q   <= ~column[6];
                live_q      <= ~column[6] & in_inside_q[lane];
                reference_q <= reference;
                error_q     <= {1'b0, reference} - {1'b0, corrected};
                feather_q   <= feather;
                luma_q      <= in_luma_q[lane * 8 +: 8];
            end

            wire signed [7:0]  feather_signed = {1'b0, feather_q};
            wire signed [8:0]  luma_signed    = {1'b0, luma_q};
            wire signed [20:0] weighted       = error_q * luma_signed;
            // Only the quotient of the rounded feather product is kept.
            // verilator lint_off UNUSEDSIGNAL
            wire signed [20:0] feathered      = 21'sd32 - error_q * feather_signed;
            // verilator lint_on UNUSEDSIGNAL

            reg               product_written_q;
            reg               product_live_q;
            reg [11:0]        product_reference_q;
            reg        [11:0] feathered_q;
            reg signed [20:0] weighted_q;

            always @(posedge product_clk) begin
                product_written_q   <= written_q;
                product_live_q      <= live_q;
                product_reference_q <= reference_q;
                feathered_q         <= feathered[17:6];
                weighted_q          <= weighted;
            end

            // We blend as L + ((C12 - L) * f + 32) >> 6, which equals the
            // two-product form exactly, since 64 * L adds nothing below bit 6.
            // The result lies between L and C12, so a 12-bit sum is exact.
            wire [11:0] mixed = product_reference_q + feathered_q;

            assign product_written[lane]         = product_written_q;
            assign blended[lane * 12 +: 12]      = product_live_q ? mixed : product_reference_q;
            assign live_error[lane * 13 +: 13]   = live_q ? error_q : 13'd0;
            assign live_weighted[lane * 21 +: 21] = product_live_q ? weighted_q : 21'd0;
        end
    endgenerate

    // Output FIFO
    wire strip_held;

    output_fifo #(
        .LANES (LANES)
    ) u_output_fifo (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .write_valid     (product_valid_q),
        .write_column    (product_column_q),
        .write_lanes     (product_written),
        .write_pixels    (blended),
        .write_last      (product_flags_q[1]),
        .write_seam      (product_seam_q),
        .strip_held      (strip_held),
        .isp_strip_valid (isp_strip_valid),
        .isp_strip_ready (isp_strip_ready),
        .isp_strip_data  (isp_strip_data),
        .isp_strip_seam  (isp_strip_seam),
        .isp_strip_last  (isp_strip_last)
    );

    // Tracker sums
    // The error sum is formed a stage ahead of the weighted sum and waits for it.
    reg  signed [14:0] error_lanes;
    reg  signed [22:0] weighted_lanes;
    integer index;

    always @(*) begin
        error_lanes    = 15'sd0;
        weighted_lanes = 23'sd0;
        for (index = 0; index < LANES; index = index + 1) begin
            error_lanes    = error_lanes + {{2{live_error[index * 13 + 12]}}, live_error[index * 13 +: 13]};
            weighted_lanes = weighted_lanes + {{2{live_weighted[index * 21 + 20]}}, live_weighted[index * 21 +: 21]};
        end
    end

    reg signed [14:0] error_lanes_q;
    reg signed [14:0] error_sum_q;
    reg signed [22:0] weighted_sum_q;
    reg signed [18:0] error_total_q;
    reg signed [26:0] weighted_total_q;
    wire              sum_clk;

    always @(posedge product_clk) begin
        error_lanes_q <= error_lanes;
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        error_sum_q    <= error_lanes_q;
        weighted_sum_q <= weighted_lanes;
    end

    wire total_clk;

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (sum_valid_q),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk) begin
        if (sum_flags_q[0]) begin
            error_total_q    <= {{4{error_sum_q[14]}}, error_sum_q};
            weighted_total_q <= {{4{weighted_sum_q[22]}}, weighted_sum_q};
        end else begin
            error_total_q    <= error_total_q + {{4{error_sum_q[14]}}, error_sum_q};
            weighted_total_q <= weighted_total_q + {{4{weighted_sum_q[22]}}, weighted_sum_q};
        end
    end

    // Tracker step with the gain and offset used for the pass
    wire [159:0] state;
    reg  [2:0]   done_seam_q;
    reg  [2:0]   update_seam_q;
    reg  [15:0]  used_gain;
    reg  [15:0]  used_offset;

    always @(posedge clk) begin
        if (rst)
            done_seam_q <= 3'd0;
        else if (sum_valid_q & sum_flags_q[1])
            done_seam_q <= sum_seam_q;
    end

    always @(*) begin
        case (done_seam_q)
            3'd0:    {used_offset, used_gain} = state[31:0];
            3'd1:    {used_offset, used_gain} = state[63:32];
            3'd2:    {used_offset, used_gain} = state[95:64];
            3'd3:    {used_offset, used_gain} = state[127:96];
            default: {used_offset, used_gain} = state[159:128];
        endcase
    end

    reg [16:0] offset_sum_q;
    reg [17:0] gain_sum_q;
    wire       update_clk;

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (total_done_q),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk) begin
        offset_sum_q  <= {used_offset[15], used_offset} + {{5{error_total_q[18]}}, error_total_q[18:7]};
        gain_sum_q    <= {2'd0, used_gain} + {{5{weighted_total_q[26]}}, weighted_total_q[26:14]};
        update_seam_q <= done_seam_q;
    end

    wire [15:0] offset_next = (offset_sum_q[16] == offset_sum_q[15]) ? offset_sum_q[15:0] :
                              offset_sum_q[16] ? 16'h8000 : 16'h7fff;
    wire [15:0] gain_next   = gain_sum_q[17] ? 16'h0000 :
                              gain_sum_q[16] ? 16'hffff : gain_sum_q[15:0];

    // Seam state, {offset, gain}
    // The state follows the INIT registers while the committed line is not
    // filled, and the reset is folded into each seam's gate enable.
    wire load = restart | ~line_filled;

    genvar seam;
    generate
        for (seam = 0; seam < 5; seam = seam + 1) begin : g_seam
            wire        update_here = update_valid_q & (update_seam_q == seam);
            wire        state_clk;
            reg  [15:0] gain_q;
            reg  [15:0] offset_q;

            clock_gate u_state_gate (
                .clk         (clk),
                .enable      (rst | load | update_here),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            always @(posedge state_clk) begin
                if (rst) begin
                    gain_q   <= 16'd4096;
                    offset_q <= 16'd0;
                end else if (load) begin
                    gain_q   <= init_gain_offset[seam * 32 +: 16];
                    offset_q <= init_gain_offset[seam * 32 + 16 +: 16];
                end else begin
                    gain_q   <= gain_next;
                    offset_q <= offset_next;
                end
            end

            assign state[seam * 32 +: 32] = {offset_q, gain_q};
        end
    endgenerate

    assign gain_offset = state;

    // Gain and offset of the seam that the engine estimates
    always @(posedge clk) begin
        case (current_seam)
            3'd0:    {current_offset, current_gain} <= state[31:0];
            3'd1:    {current_offset, current_gain} <= state[63:32];
            3'd2:    {current_offset, current_gain} <= state[95:64];
            3'd3:    {current_offset, current_gain} <= state[127:96];
            default: {current_offset, current_gain} <= state[159:128];
        endcase
    end

    // Record buffer
    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (total_done_q),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge clk) begin
        if (rst)
            isp_record_valid <= 1'b0;
        else if (total_done_q)
            isp_record_valid <= 1'b1;
        else if (isp_record_ready)
            isp_record_valid <= 1'b0;
    end

    always @(posedge record_clk) begin
        isp_record_data <= {used_offset, used_gain, pass_dy_q, pass_dx_q};
        isp_record_seam <= done_seam_q;
    end

    // Room for a whole strip and record, and both links idle
    wire pass_busy = blend_valid | pass_open_q | in_valid_q | lane_valid_q | product_valid_q |
                     sum_valid_q | total_done_q | update_valid_q;
    wire room      = ~pass_busy & ~strip_held & ~isp_record_valid;

    always @(posedge clk) begin
        if (rst) begin
            output_room  <= 1'b0;
            output_empty <= 1'b0;
        end else begin
            output_room  <= room;
            output_empty <= room & ~isp_strip_valid;
        end
    end

    // The engine starts a seam only with room, so the record buffer is free here.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(total_done_q && isp_record_valid));
        end
    end

endmodule
