// Runs one pass over a window row at a time, in groups of LANES columns. For each
// group it issues the reads of the words that the group first needs, one per port
// and cycle, and emits the group's token in the cycle of its last read, so the
// gather stage finds the group's pixels in the last two words of every stream. At
// levels 1 and 2 the reference and warped rows share the pyramid port, reference
// first, and words outside the strip are not read but arrive as zeros.
module engine_fetch #(
    parameter LANES = 4
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,

    input  wire       pass_load,
    output wire       pass_free,
    input  wire       pass_compute,
    input  wire       pass_blend,
    input  wire       pass_prime,
    input  wire       pass_warp_prime,
    input  wire [1:0] pass_level,
    input  wire       pass_down,
    input  wire       pass_reversal,
    input  wire       pass_start,
    input  wire       pass_end,
    input  wire       pass_timed,
    input  wire [3:0] pass_row,
    input  wire [4:0] pass_ref_row,
    input  wire [4:0] pass_warp_row,
    input  wire [4:0] pass_word_base,
    input  wire [2:0] pass_offset,

    output reg        read_ref_en,
    output reg  [7:0] read_ref_addr,
    output reg        read_even_en,
    output reg  [7:0] read_even_addr,
    output reg        read_odd_en,
    output reg  [7:0] read_odd_addr,
    output reg        read_pyr_en,
    output reg  [7:0] read_pyr_addr,

    output reg        strobe_ref,
    output reg        strobe_ref_zero,
    output reg        strobe_prime,
    output reg        strobe_prime_zero,
    output reg        strobe_warp,
    output reg        strobe_warp_zero,
    output reg        strobe_level0,

    output reg        token_valid,
    output reg        token_compute,
    output reg        token_blend,
    output reg        token_prime,
    output reg        token_push_ref,
    output reg        token_push_warp,
    output reg        token_reversal,
    output reg        token_down,
    output reg        token_swap,
    output reg        token_last,
    output reg        token_start,
    output reg        token_end,
    output reg  [1:0] token_level,
    output reg  [6:0] token_column,
    output reg  [3:0] token_row,
    output reg  [3:0] token_ref_position,
    output reg  [3:0] token_warp_position
);

    localparam GROUPS0 = (64 + LANES - 1) / LANES;
    localparam GROUPS1 = (32 + LANES - 1) / LANES;
    localparam GROUPS2 = (16 + LANES - 1) / LANES;

    localparam [4:0] GROUP_LAST0 = GROUPS0[4:0] - 5'd1;
    localparam [4:0] GROUP_LAST1 = GROUPS1[4:0] - 5'd1;
    localparam [4:0] GROUP_LAST2 = GROUPS2[4:0] - 5'd1;
    localparam [6:0] STEP        = LANES[6:0];
    localparam [6:0] SPAN        = STEP - 7'd1;

    // Turnaround, counted from the slice read register of the last window read to
    // the slice request register of the first read at the new displacement.
    localparam TURNAROUND_LIMIT = 40;
    localparam REQUEST_DELAY    = 1;
    localparam READ_DELAY       = 3;

    // active pass
    reg       active_q;
    reg       active_compute;
    reg       active_blend;
    reg       active_prime;
    reg       active_warp_prime;
    reg [1:0] active_level;
    reg       active_down;
    reg       active_reversal;
    reg       active_start;
    reg       active_end;
    reg       active_timed;
    reg [3:0] active_row;
    reg [4:0] active_ref_row;
    reg [4:0] active_warp_row;
    reg [4:0] active_word_base;
    wire      pass_clk;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_load),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always @(posedge pass_clk) begin
        active_compute    <= pass_compute;
        active_blend      <= pass_blend;
        active_prime      <= pass_prime;
        active_warp_prime <= pass_warp_prime;
        active_level      <= pass_level;
        active_down       <= pass_down;
        active_reversal   <= pass_reversal;
        active_start      <= pass_start;
        active_end        <= pass_end;
        active_timed      <= pass_timed;
        active_row        <= pass_row;
        active_ref_row    <= pass_ref_row;
        active_warp_row   <= pass_warp_row;
        active_word_base  <= pass_word_base;
    end

    // group and word counters
    reg [4:0] group_q;
    reg [6:0] ref_pixel_q;
    reg [6:0] warp_pixel_q;
    reg [3:0] ref_word_q;
    reg [3:0] prime_word_q;
    reg [4:0] warp_word_q;
    reg       issued_q;

    wire level0 = (active_level == 2'd0);
    wire level1 = (active_level == 2'd1);

    wire [4:0] group_last = level0 ? GROUP_LAST0 : (level1 ? GROUP_LAST1 : GROUP_LAST2);
    wire [3:0] ref_words  = level0 ? 4'd8 : (level1 ? 4'd4 : 4'd2);
    wire [4:0] warp_words = level0 ? 5'd16 : (level1 ? 5'd4 : 5'd2);

    wire ref_on  = active_prime | active_compute | active_blend;
    wire warp_on = active_warp_prime | active_compute | active_blend;

    // Words needed by the current group. The pixel within the word drops out of
    // the word index.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] ref_end   = ref_pixel_q + SPAN;
    wire [6:0] warp_end  = warp_pixel_q + STEP;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] ref_need  = ref_end[6:3];
    wire [4:0] warp_need = level0 ? warp_end[6:2] : {1'b0, warp_end[6:3]};

    wire ref_want   = active_q & ref_on & (ref_word_q <= ref_need);
    wire prime_want = active_q & active_prime & (prime_word_q <= ref_need);
    wire warp_want  = active_q & warp_on & (warp_word_q <= warp_need);

    wire       ref_zero   = (ref_word_q >= ref_words);
    wire       prime_zero = (prime_word_q >= ref_words);
    wire [5:0] warp_index = {active_word_base[4], active_word_base} + {1'b0, warp_word_q};
    wire       warp_zero  = warp_index[5] | (warp_index[4:0] >= warp_words);

    // port arbitration
    wire ref_real   = ref_want & ~ref_zero;
    wire prime_go   = prime_want & (prime_zero | ~ref_real);
    wire prime_real = prime_go & ~prime_zero;
    wire warp_go    = warp_want & (warp_zero | level0 | ~(ref_real | prime_real));
    wire warp_real  = warp_go & ~warp_zero;
    wire issue      = ref_want | prime_go | warp_go;

    wire token = active_q &
                 (~ref_want | (ref_word_q == ref_need)) &
                 (~prime_want | (prime_go & (prime_word_q == ref_need))) &
                 (~warp_want | (warp_go & (warp_word_q == warp_need)));

    wire completing = token & (group_q == group_last);

    assign pass_free = ~active_q | completing;

    always @(posedge clk) begin
        if (rst)
            active_q <= 1'b0;
        else if (pass_load)
            active_q <= 1'b1;
        else if (completing)
            active_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (pass_load) begin
            group_q      <= 5'd0;
            ref_pixel_q  <= 7'd0;
            warp_pixel_q <= {4'd0, pass_offset};
            ref_word_q   <= 4'd0;
            prime_word_q <= 4'd0;
            warp_word_q  <= 5'd0;
            issued_q     <= 1'b0;
        end else begin
            if (ref_want)
                ref_word_q <= ref_word_q + 4'd1;
            if (prime_go)
                prime_word_q <= prime_word_q + 4'd1;
            if (warp_go)
                warp_word_q <= warp_word_q + 5'd1;
            if (issue)
                issued_q <= 1'b1;
            if (token) begin
                group_q      <= group_q + 5'd1;
                ref_pixel_q  <= ref_pixel_q + STEP;
                warp_pixel_q <= warp_pixel_q + STEP;
            end
        end
    end

    // read addresses
    wire [4:0] prime_row   = active_ref_row - 5'd1;
    wire [4:0] source_row  = ref_real ? active_ref_row : prime_row;
    wire [2:0] source_word = ref_real ? ref_word_q[2:0] : prime_word_q[2:0];
    wire [3:0] even_pair   = active_warp_row[4:1] + {3'd0, active_warp_row[0]};

    wire [7:0] pyr_ref_addr  = level1 ? {2'b00, source_row[3:0], source_word[1:0]}
                                      : {4'b1000, source_row[2:0], source_word[0]};
    wire [7:0] pyr_warp_addr = level1 ? {2'b01, active_warp_row[3:0], warp_index[1:0]}
                                      : {4'b1001, active_warp_row[2:0], warp_index[0]};

    always @(posedge clk) begin
        if (rst) begin
            read_ref_en  <= 1'b0;
            read_even_en <= 1'b0;
            read_odd_en  <= 1'b0;
            read_pyr_en  <= 1'b0;
        end else begin
            read_ref_en  <= level0 & (ref_real | prime_real);
            read_even_en <= level0 & warp_real;
            read_odd_en  <= level0 & warp_real;
            read_pyr_en  <= ~level0 & (ref_real | prime_real | warp_real);
        end
    end

    always @(posedge clk) begin
        read_ref_addr  <= {source_row, source_word};
        read_even_addr <= {even_pair, warp_index[3:0]};
        read_odd_addr  <= {active_warp_row[4:1], warp_index[3:0]};
        read_pyr_addr  <= (ref_real | prime_real) ? pyr_ref_addr : pyr_warp_addr;
    end

    // strobes, one per stream word, for the word windows
    always @(posedge clk) begin
        if (rst) begin
            strobe_ref   <= 1'b0;
            strobe_prime <= 1'b0;
            strobe_warp  <= 1'b0;
        end else begin
            strobe_ref   <= ref_want;
            strobe_prime <= prime_go;
            strobe_warp  <= warp_go;
        end
    end

    always @(posedge clk) begin
        strobe_ref_zero   <= ref_zero;
        strobe_prime_zero <= prime_zero;
        strobe_warp_zero  <= warp_zero;
        strobe_level0     <= level0;
    end

    // Position of the group's first pixel in the two-word windows. The older word
    // fills positions 0 to W-1 and the newer word W to 2W-1, with W pixels to a word.
    wire [3:0] ref_position      = {(ref_need == ref_pixel_q[6:3]), ref_pixel_q[2:0]};
    wire [3:0] warp_position_l0  = {1'b0, (warp_need == warp_pixel_q[6:2]), warp_pixel_q[1:0]};
    wire [3:0] warp_position_pyr = {(warp_need == {1'b0, warp_pixel_q[6:3]}), warp_pixel_q[2:0]};

    // tokens
    always @(posedge clk) begin
        if (rst)
            token_valid <= 1'b0;
        else
            token_valid <= token;
    end

    always @(posedge clk) begin
        token_compute       <= active_compute;
        token_blend         <= active_blend;
        token_prime         <= active_prime;
        token_push_ref      <= active_prime | active_compute;
        token_push_warp     <= ~level0 & (active_warp_prime | active_compute);
        token_reversal      <= active_reversal;
        token_down          <= active_down;
        token_swap          <= active_warp_row[0];
        token_last          <= (group_q == group_last);
        token_start         <= active_start & (group_q == 5'd0);
        token_end           <= active_end & (group_q == group_last);
        token_level         <= active_level;
        token_column        <= ref_pixel_q;
        token_row           <= active_row;
        token_ref_position  <= ref_position;
        token_warp_position <= level0 ? warp_position_l0 : warp_position_pyr;
    end

    // turnaround check
    reg       issue_end_q;
    reg       issue_first_q;
    reg       turnaround_armed_q;
    reg [6:0] turnaround_q;

    always @(posedge clk) begin
        if (rst) begin
            issue_end_q        <= 1'b0;
            issue_first_q      <= 1'b0;
            turnaround_armed_q <= 1'b0;
            turnaround_q       <= 7'd0;
        end else begin
            issue_end_q   <= active_end & issue;
            issue_first_q <= active_timed & issue & ~issued_q;
            if (issue_end_q) begin
                turnaround_armed_q <= 1'b1;
                turnaround_q       <= 7'd1;
            end else begin
                if (issue_first_q)
                    turnaround_armed_q <= 1'b0;
                if (turnaround_q != 7'd127)
                    turnaround_q <= turnaround_q + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(turnaround_armed_q && issue_first_q) ||
                    (turnaround_q + REQUEST_DELAY <= TURNAROUND_LIMIT + READ_DELAY));
        end
    end

endmodule
