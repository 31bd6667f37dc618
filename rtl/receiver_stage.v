// The receiver stage registers every sensor beat at the pins, checks it against the
// strip order and turns in-order beats into bank writes and the row filter's beat stream.
// rx_ready is planned one beat ahead from the expected position, so it is only high when
// whichever beat it lets in next can be written at once, and no skid buffer is needed.
// After a reset or an order error, beats are discarded up to the last beat of seam 4 right.
module receiver_stage (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire [47:0]  rx_data,
    input  wire [2:0]   rx_seam,
    input  wire         rx_side,
    input  wire         rx_last,

    output wire [2:0]   wr_seam,
    output wire         wr_ref_en,
    output wire [7:0]   wr_ref_addr,
    output wire [127:0] wr_ref_data,
    output wire         wr_even_en,
    output wire         wr_odd_en,
    output wire [7:0]   wr_warp_addr,
    output wire [63:0]  wr_warp_data,

    output wire         beat_valid,
    output wire [2:0]   beat_seam,
    output wire         beat_side,
    output wire [3:0]   beat_index,
    output wire [47:0]  beat_data,
    output wire [15:0]  beat_line,

    output wire         line_commit,
    output wire [15:0]  line_number,
    output wire         line_filled,
    input  wire [4:0]   seam_done,

    input  wire         stop_request,
    output wire         receiver_stopped,
    input  wire         restart,

    output wire         order_error,
    output wire [15:0]  lines_in,
    output wire         filled
);

    localparam [15:0] FILL_LINES = 16'd44;

    // Input registers at the pins
    reg        rx_ready_q;
    reg        in_valid_q;
    reg [47:0] in_data_q;
    reg [2:0]  in_seam_q;
    reg        in_side_q;
    reg        in_last_q;

    always @(posedge clk) begin
        in_data_q <= rx_data;
        in_seam_q <= rx_seam;
        in_side_q <= rx_side;
        in_last_q <= rx_last;
    end

    always @(posedge clk) begin
        if (rst)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= rx_valid & rx_ready_q;
    end

    // Expected position of the beat in the input register
    reg       discarding_q;
    reg [2:0] expect_seam_q;
    reg       expect_side_q;
    reg [3:0] expect_index_q;
    reg [4:0] pending_q;

    wire [7:0] pending_padded = {3'b000, pending_q};

    wire expect_strip_start = (expect_index_q == 4'd0);
    wire expect_strip_end   = (expect_index_q == 4'd15);
    wire expect_last_strip  = expect_side_q & (expect_seam_q == 3'd4);
    wire expect_line_start  = expect_strip_start & ~expect_side_q & (expect_seam_q == 3'd0);
    wire expect_line_end    = expect_strip_end & expect_last_strip;

    wire [2:0] next_strip_seam = ~expect_side_q ? expect_seam_q :
                                 (expect_seam_q == 3'd4) ? 3'd0 : expect_seam_q + 3'd1;

    // Order check
    wire in_mismatch   = (in_seam_q != expect_seam_q) | (in_side_q != expect_side_q) |
                         (in_last_q != expect_strip_end);
    wire in_terminator = in_last_q & in_side_q & (in_seam_q == 3'd4);

    wire take_beat   = in_valid_q & ~discarding_q & ~in_mismatch;
    wire error_beat  = in_valid_q & ~discarding_q & in_mismatch;
    wire resync_beat = in_valid_q & (discarding_q | in_mismatch);
    wire line_done   = take_beat & expect_line_end;

    always @(posedge clk) begin
        if (rst) begin
            discarding_q   <= 1'b1;
            expect_seam_q  <= 3'd0;
            expect_side_q  <= 1'b0;
            expect_index_q <= 4'd0;
        end else if (take_beat) begin
            expect_index_q <= expect_index_q + 4'd1;
            if (expect_strip_end) begin
                expect_side_q <= ~expect_side_q;
                expect_seam_q <= next_strip_seam;
            end
        end else if (resync_beat) begin
            discarding_q   <= ~in_terminator;
            expect_seam_q  <= 3'd0;
            expect_side_q  <= 1'b0;
            expect_index_q <= 4'd0;
        end
    end

    // Seams still held by the engine
    always @(posedge clk) begin
        if (rst)
            pending_q <= 5'd0;
        else if (line_done)
            pending_q <= 5'h1f;
        else
            pending_q <= pending_q & ~seam_done;
    end

    // Ready planning
    // The beat taken next cycle may be the one after the input register or the one
    // after that, so both must be writable. A strip of the next line counts as blocked,
    // because this line's commit sets every pending bit before the engine can clear one.
    wire next_strip_blocked = expect_last_strip | pending_padded[next_strip_seam];

    wire expect_ok = ~(expect_strip_start & pending_padded[expect_seam_q]) &
                     ~(expect_line_start & stop_request);
    wire next_ok   = ~(expect_strip_end & next_strip_blocked);
    wire second_ok = ~((expect_index_q == 4'd14) & next_strip_blocked);

    // No line is in progress while discarding, so a stop holds rx_ready low at once.
    wire ready_d = (discarding_q | resync_beat) ? ~stop_request :
                   in_valid_q                   ? next_ok & (~rx_ready_q | second_ok) :
                                                  expect_ok & (~rx_ready_q | next_ok);

    always @(posedge clk) begin
        if (rst)
            rx_ready_q <= 1'b0;
        else
            rx_ready_q <= ready_d;
    end

    // Line and fill counters
    reg  [15:0] current_line_q;
    reg  [15:0] lines_in_q;
    reg         filled_q;

    wire count_clear  = rst | restart;
    wire count_enable = count_clear | line_done;
    wire fill_reached = (lines_in_q == FILL_LINES - 16'd1);
    wire count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (count_clear) begin
            current_line_q <= 16'd0;
            lines_in_q     <= 16'd0;
        end else begin
            current_line_q <= current_line_q + 16'd1;
            if (lines_in_q != 16'hffff)
                lines_in_q <= lines_in_q + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (count_clear)
            filled_q <= 1'b0;
        else if (line_done & fill_reached)
            filled_q <= 1'b1;
    end

    // Line commit
    reg [15:0] line_number_q;
    reg        line_filled_q;
    reg        commit_stage_q;
    reg        line_commit_q;
    wire       commit_clk;

    clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (line_done),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        line_number_q <= current_line_q;
    end

    // The blend unit loads its seam state while this is low, so it must be
    // known from reset on.
    always @(posedge clk) begin
        if (rst | restart)
            line_filled_q <= 1'b0;
        else if (line_done)
            line_filled_q <= filled_q | fill_reached;
    end

    // The commit leaves one cycle after the last write, so the slices have taken it.
    always @(posedge clk) begin
        if (rst) begin
            commit_stage_q <= 1'b0;
            line_commit_q  <= 1'b0;
        end else begin
            commit_stage_q <= line_done;
            line_commit_q  <= commit_stage_q;
        end
    end

    // Stop at a line boundary
    reg receiver_stopped_q;

    wire pipeline_empty = ~rx_ready_q & ~in_valid_q & ~commit_stage_q & ~line_commit_q;

    always @(posedge clk) begin
        if (rst)
            receiver_stopped_q <= 1'b0;
        else
            receiver_stopped_q <= stop_request & pipeline_empty & (discarding_q | expect_line_start);
    end

    // Beat stream and bank write address
    wire left_even  = take_beat & ~expect_side_q & ~expect_index_q[0];
    wire left_odd   = take_beat & ~expect_side_q & expect_index_q[0];
    wire right_beat = take_beat & expect_side_q;

    reg [2:0]  beat_seam_q;
    reg        beat_side_q;
    reg [3:0]  beat_index_q;
    reg [47:0] beat_data_q;
    reg [15:0] beat_line_q;
    wire       beat_clk;

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (take_beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_seam_q  <= expect_seam_q;
        beat_side_q  <= expect_side_q;
        beat_index_q <= expect_index_q;
        beat_data_q  <= in_data_q;
        beat_line_q  <= current_line_q;
    end

    // Reference words from beat pairs
    reg [47:0] low_half_q;
    reg [95:0] ref_data_q;
    reg [7:0]  ref_addr_q;
    wire       low_half_clk;
    wire       ref_clk;

    clock_gate u_low_half_gate (
        .clk         (clk),
        .enable      (left_even),
        .test_enable (scan_en),
        .gated_clk   (low_half_clk)
    );

    always @(posedge low_half_clk) begin
        low_half_q <= in_data_q;
    end

    clock_gate u_ref_gate (
        .clk         (clk),
        .enable      (left_odd),
        .test_enable (scan_en),
        .gated_clk   (ref_clk)
    );

    always @(posedge ref_clk) begin
        ref_data_q <= {in_data_q, low_half_q};
        ref_addr_q <= {current_line_q[4:0], expect_index_q[3:1]};
    end

    // Warp words, even and odd lines apart
    reg [47:0] warp_data_q;
    reg [7:0]  warp_addr_q;
    wire       warp_clk;

    clock_gate u_warp_gate (
        .clk         (clk),
        .enable      (right_beat),
        .test_enable (scan_en),
        .gated_clk   (warp_clk)
    );

    always @(posedge warp_clk) begin
        warp_data_q <= in_data_q;
        warp_addr_q <= {current_line_q[4:1], expect_index_q};
    end

    // Write strobes and pulses
    reg wr_ref_en_q;
    reg wr_even_en_q;
    reg wr_odd_en_q;
    reg beat_valid_q;
    reg order_error_q;

    always @(posedge clk) begin
        if (rst) begin
            wr_ref_en_q   <= 1'b0;
            wr_even_en_q  <= 1'b0;
            wr_odd_en_q   <= 1'b0;
            beat_valid_q  <= 1'b0;
            order_error_q <= 1'b0;
        end else begin
            wr_ref_en_q   <= left_odd;
            wr_even_en_q  <= right_beat & ~current_line_q[0];
            wr_odd_en_q   <= right_beat & current_line_q[0];
            beat_valid_q  <= take_beat;
            order_error_q <= error_beat;
        end
    end

    // A beat is only ever let in when its strip may be written.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(take_beat && expect_strip_start && pending_padded[expect_seam_q]));
        end
    end

    // Outputs
    assign rx_ready         = rx_ready_q;

    assign wr_seam          = beat_seam_q;
    assign wr_ref_en        = wr_ref_en_q;
    assign wr_ref_addr      = ref_addr_q;
    assign wr_ref_data      = {4'd0, ref_data_q[95:84], 4'd0, ref_data_q[83:72],
                               4'd0, ref_data_q[71:60], 4'd0, ref_data_q[59:48],
                               4'd0, ref_data_q[47:36], 4'd0, ref_data_q[35:24],
                               4'd0, ref_data_q[23:12], 4'd0, ref_data_q[11:0]};
    assign wr_even_en       = wr_even_en_q;
    assign wr_odd_en        = wr_odd_en_q;
    assign wr_warp_addr     = warp_addr_q;
    assign wr_warp_data     = {4'd0, warp_data_q[47:36], 4'd0, warp_data_q[35:24],
                               4'd0, warp_data_q[23:12], 4'd0, warp_data_q[11:0]};

    assign beat_valid       = beat_valid_q;
    assign beat_seam        = beat_seam_q;
    assign beat_side        = beat_side_q;
    assign beat_index       = beat_index_q;
    assign beat_data        = beat_data_q;
    assign beat_line        = beat_line_q;

    assign line_commit      = line_commit_q;
    assign line_number      = line_number_q;
    assign line_filled      = line_filled_q;
    assign receiver_stopped = receiver_stopped_q;

    assign order_error      = order_error_q;
    assign lines_in         = lines_in_q;
    assign filled           = filled_q;

endmodule
