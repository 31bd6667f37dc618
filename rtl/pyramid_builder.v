// The builder adds pyramid levels 1 and 2 after every committed line, one seam
// at a time in seam order. After an even line it streams the H0 partials of the
// last five lines through a column accumulator to get level-1 row m of both
// strips, keeps the row to filter it into its H1 partials, and when m is even
// reads the H1 partials of the last five level-1 rows to get level-2 row j.
// Reads go out back to back, each finished word is written in the next free
// slot of the single bank port, and built[s] is pulsed once the seam's last write is out.
module pyramid_builder (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         line_commit,
    // Only the ring positions of the line number matter here.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  line_number,
    // verilator lint_on UNUSEDSIGNAL

    output reg  [4:0]   built,
    output reg          builder_idle,

    output reg  [2:0]   build_seam,
    output reg          build_en,
    output reg          build_we,
    output reg  [7:0]   build_addr,
    output reg  [63:0]  build_data,

    input  wire [319:0] pyr_q
);

    localparam [1:0] PHASE_IDLE   = 2'd0;
    localparam [1:0] PHASE_LEVEL1 = 2'd1;
    localparam [1:0] PHASE_LEVEL2 = 2'd2;
    localparam [1:0] PHASE_BUILT  = 2'd3;

    // 8-bit 5-tap binomial with rounding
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

    // Sequencer
    reg [1:0] phase_q;
    reg [2:0] seam_q;
    reg [4:0] line_q;
    reg       issuing_q;
    reg       strip_q;
    reg [1:0] word_q;
    reg [2:0] tap_q;
    reg       write_pending_q;
    wire      drained;

    wire odd_line   = line_q[0];
    wire has_level2 = line_q[1];
    wire last_word  = (phase_q == PHASE_LEVEL2) ? (word_q == 2'd1) : (word_q == 2'd3);
    wire issue_read = issuing_q & ~write_pending_q;

    always @(posedge clk) begin
        if (rst) begin
            phase_q   <= PHASE_IDLE;
            seam_q    <= 3'd0;
            issuing_q <= 1'b0;
            built     <= 5'd0;
        end else begin
            built <= 5'd0;
            case (phase_q)
                PHASE_IDLE: begin
                    if (line_commit) begin
                        seam_q    <= 3'd0;
                        phase_q   <= line_number[0] ? PHASE_BUILT : PHASE_LEVEL1;
                        issuing_q <= ~line_number[0];
                    end
                end
                PHASE_LEVEL1: begin
                    if (drained) begin
                        phase_q   <= has_level2 ? PHASE_LEVEL2 : PHASE_BUILT;
                        issuing_q <= has_level2;
                    end
                end
                PHASE_LEVEL2: begin
                    if (drained)
                        phase_q <= PHASE_BUILT;
                end
                default: begin
                    built[seam_q] <= 1'b1;
                    if (seam_q == 3'd4) begin
                        phase_q <= PHASE_IDLE;
                    end else begin
                        seam_q    <= seam_q + 3'd1;
                        phase_q   <= odd_line ? PHASE_BUILT : PHASE_LEVEL1;
                        issuing_q <= ~odd_line;
                    end
                end
            endcase
            if (issue_read & (tap_q == 3'd4) & last_word & strip_q)
                issuing_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            builder_idle <= 1'b1;
        else
            builder_idle <= (phase_q == PHASE_IDLE) ? ~line_commit :
                            (phase_q == PHASE_BUILT) & (seam_q == 3'd4);
    end

    always @(posedge clk) begin
        if (phase_q == PHASE_IDLE && line_commit)
            line_q <= line_number[4:0];
    end

    // Read order: strip, then word, then the five taps
    always @(posedge clk) begin
        if (rst | ~issuing_q) begin
            strip_q <= 1'b0;
            word_q  <= 2'd0;
            tap_q   <= 3'd0;
        end else if (issue_read) begin
            if (tap_q == 3'd4) begin
                tap_q <= 3'd0;
                if (last_word) begin
                    word_q  <= 2'd0;
                    strip_q <= ~strip_q;
                end else begin
                    word_q <= word_q + 2'd1;
                end
            end else begin
                tap_q <= tap_q + 3'd1;
            end
        end
    end

    // Ring slots of this line
    // Level-1 row m = n/2 - 1 and level-2 row j = m/2 - 1, both taken modulo their ring.
    wire [2:0] h0_slot    = line_q[2:0] + 3'd4 + tap_q;
    wire [3:0] level1_row = line_q[4:1] - 4'd1;
    wire [2:0] h1_slot    = level1_row[2:0] + 3'd4 + tap_q;
    wire [2:0] level2_row = line_q[4:2] - 3'd1;

    wire [7:0] read_addr = (phase_q == PHASE_LEVEL2) ? {3'b111, strip_q, h1_slot, word_q[0]} :
                                                       {1'b1, strip_q, ~strip_q, h0_slot, word_q};

    // Bank port: a pending write takes the slot, else the next read goes out
    reg [7:0]  write_addr_q;
    reg [63:0] write_data_q;
    reg        tag_valid_q [0:3];
    reg [5:0]  tag_q [0:3];

    wire port_busy = write_pending_q | issue_read;
    wire port_clk;
    wire write_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_busy),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_pending_q),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            build_en <= 1'b0;
            build_we <= 1'b0;
        end else begin
            build_en <= port_busy;
            build_we <= write_pending_q;
        end
    end

    always @(posedge clk) begin
        build_seam <= seam_q;
    end

    always @(posedge port_clk) begin
        build_addr <= write_pending_q ? write_addr_q : read_addr;
    end

    always @(posedge write_clk) begin
        build_data <= write_data_q;
    end

    // Read tags, aligned with the data on pyr_q three cycles after the request
    integer stage;

    always @(posedge clk) begin
        if (rst) begin
            for (stage = 0; stage < 4; stage = stage + 1)
                tag_valid_q[stage] <= 1'b0;
        end else begin
            tag_valid_q[0] <= issue_read;
            for (stage = 1; stage < 4; stage = stage + 1)
                tag_valid_q[stage] <= tag_valid_q[stage - 1];
        end
    end

    always @(posedge clk) begin
        tag_q[0] <= {strip_q, word_q, tap_q};
        for (stage = 1; stage < 4; stage = stage + 1)
            tag_q[stage] <= tag_q[stage - 1];
    end

    // Read data of the seam being built
    reg [63:0] seam_word;

    always @(*) begin
        case (seam_q)
            3'd0:    seam_word = pyr_q[63:0];
            3'd1:    seam_word = pyr_q[127:64];
            3'd2:    seam_word = pyr_q[191:128];
            3'd3:    seam_word = pyr_q[255:192];
            default: seam_word = pyr_q[319:256];
        endcase
    end

    reg        data_valid_q;
    reg [63:0] data_q;
    reg        data_strip_q;
    reg [1:0]  data_word_q;
    reg        data_first_q;
    reg        data_four_q;
    reg        data_six_q;
    reg        data_last_q;
    wire       data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (tag_valid_q[3]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge clk) begin
        if (rst)
            data_valid_q <= 1'b0;
        else
            data_valid_q <= tag_valid_q[3];
    end

    always @(posedge data_clk) begin
        data_q       <= seam_word;
        data_strip_q <= tag_q[3][5];
        data_word_q  <= tag_q[3][4:3];
        data_first_q <= (tag_q[3][2:0] == 3'd0);
        data_four_q  <= (tag_q[3][2:0] == 3'd1) | (tag_q[3][2:0] == 3'd2) | (tag_q[3][2:0] == 3'd3);
        data_six_q   <= (tag_q[3][2:0] == 3'd2);
        data_last_q  <= (tag_q[3][2:0] == 3'd4);
    end

    // Column accumulator, eight lanes
    // Taps 1 and 3 weigh 4 and tap 2 weighs 6. The rounding constant joins
    // the last tap, so that the sum and the result share one adder.
    reg  [11:0] sum_q [0:7];
    wire [11:0] sum_next [0:7];
    wire [63:0] column_result;
    wire        sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (data_valid_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [7:0]  value = data_q[lane * 8 +: 8];
            wire [11:0] base     = data_first_q ? 12'd0 : sum_q[lane];
            wire [11:0] outer    = data_four_q ? {2'd0, value, 2'd0} : {4'd0, value};
            wire [11:0] centre   = data_six_q ? {3'd0, value, 1'd0} : 12'd0;
            wire [11:0] rounding = data_last_q ? 12'd8 : 12'd0;

            assign sum_next[lane] = base + outer + centre + rounding;
            assign column_result[lane * 8 +: 8] = sum_next[lane][11:4];

            always @(posedge sum_clk) begin
                sum_q[lane] <= sum_next[lane];
            end
        end
    endgenerate

    wire column_done = data_valid_q & data_last_q;
    wire level1_done = column_done & (phase_q == PHASE_LEVEL1);

    // Level-1 row of one strip, shifted in word by word
    reg  [255:0] row_q;
    wire         row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (level1_done),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        row_q <= {column_result, row_q[255:64]};
    end

    // H1 partials of the row, one word a cycle after its last level-1 word
    reg       h1_busy_q;
    reg       h1_word_q;
    reg       h1_strip_q;

    always @(posedge clk) begin
        if (rst) begin
            h1_busy_q <= 1'b0;
            h1_word_q <= 1'b0;
        end else if (level1_done & (data_word_q == 2'd3)) begin
            h1_busy_q <= 1'b1;
            h1_word_q <= 1'b0;
        end else if (h1_busy_q) begin
            h1_busy_q <= ~h1_word_q;
            h1_word_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (level1_done & (data_word_q == 2'd3))
            h1_strip_q <= data_strip_q;
    end

    wire [7:0] row_pixel [0:31];
    wire [63:0] h1_result;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 32; pixel = pixel + 1) begin : g_pixel
            assign row_pixel[pixel] = row_q[pixel * 8 +: 8];
        end

        // Output k of word 0 reads pixels 2k-2 .. 2k+2 clamped at 0, and of
        // word 1 pixels 2k+14 .. 2k+18 clamped at 31.
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_h1
            wire [7:0] tap0 = h1_word_q ? row_pixel[2 * lane + 14] : row_pixel[(lane == 0) ? 0 : 2 * lane - 2];
            wire [7:0] tap1 = h1_word_q ? row_pixel[2 * lane + 15] : row_pixel[(lane == 0) ? 0 : 2 * lane - 1];
            wire [7:0] tap2 = h1_word_q ? row_pixel[2 * lane + 16] : row_pixel[2 * lane];
            wire [7:0] tap3 = h1_word_q ? row_pixel[(lane == 7) ? 31 : 2 * lane + 17] : row_pixel[2 * lane + 1];
            wire [7:0] tap4 = h1_word_q ? row_pixel[(lane == 7) ? 31 : 2 * lane + 18] : row_pixel[2 * lane + 2];

            assign h1_result[lane * 8 +: 8] = binomial(tap0, tap1, tap2, tap3, tap4);
        end
    endgenerate

    // Finished words
    wire [7:0] level1_addr = {1'b0, data_strip_q, level1_row, data_word_q};
    wire [7:0] level2_addr = {3'b100, data_strip_q, level2_row, data_word_q[0]};
    wire [7:0] h1_addr     = {3'b111, h1_strip_q, level1_row[2:0], h1_word_q};

    wire write_load = column_done | h1_busy_q;
    wire write_load_clk;

    clock_gate u_write_load_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_load_clk)
    );

    always @(posedge clk) begin
        if (rst)
            write_pending_q <= 1'b0;
        else
            write_pending_q <= write_load;
    end

    always @(posedge write_load_clk) begin
        if (h1_busy_q) begin
            write_addr_q <= h1_addr;
            write_data_q <= h1_result;
        end else begin
            write_addr_q <= level1_done ? level1_addr : level2_addr;
            write_data_q <= column_result;
        end
    end

    assign drained = ~issuing_q & ~tag_valid_q[0] & ~tag_valid_q[1] & ~tag_valid_q[2] & ~tag_valid_q[3] &
                     ~data_valid_q & ~h1_busy_q & ~write_pending_q;

    // A column result never meets an H1 word, because five reads separate the
    // last taps of two columns.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(column_done && h1_busy_q));
            assert (!(line_commit && phase_q != PHASE_IDLE));
        end
    end

endmodule
