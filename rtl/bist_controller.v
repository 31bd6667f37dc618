// March C- over all 20 macros, which run in parallel from one command stream.
// A run stops the receiver at a line boundary, waits until the datapath has
// drained, and switches the test multiplexers with 8 quiet cycles on each side
// of every switch. After the march it restarts the datapath and returns the
// sticky fail flags on a four-phase handshake (bist_request, bist_ack).
module bist_controller (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        bist_request,
    output reg         bist_ack,
    output reg  [19:0] bist_result,
    output reg         bist_running,

    output reg         stop_request,
    input  wire        receiver_stopped,
    input  wire        engine_idle,
    input  wire        builder_idle,
    input  wire        output_empty,
    output reg         restart,

    output reg         func_select,
    output reg         bist_select,
    output reg         bist_en,
    output reg         bist_we,
    output reg  [7:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_compare,
    output reg         bist_expect,
    output reg         bist_clear,
    input  wire [19:0] bist_fail
);

    localparam [3:0] STATE_IDLE        = 4'd0;
    localparam [3:0] STATE_DRAIN       = 4'd1;
    localparam [3:0] STATE_QUIET_ENTER = 4'd2;
    localparam [3:0] STATE_QUIET_TEST  = 4'd3;
    localparam [3:0] STATE_MARCH       = 4'd4;
    localparam [3:0] STATE_FLUSH       = 4'd5;
    localparam [3:0] STATE_QUIET_LEAVE = 4'd6;
    localparam [3:0] STATE_QUIET_FUNC  = 4'd7;
    localparam [3:0] STATE_RESTART     = 4'd8;
    localparam [3:0] STATE_ACK         = 4'd9;

    // The last read command leaves here at the end of the march and sets its
    // fail flag four edges later (slice command register, macro, read register,
    // flag).
    localparam [2:0] FLUSH_LAST = 3'd3;
    localparam [2:0] QUIET_LAST = 3'd7;

    reg [3:0] state_q;
    reg [3:0] state_next;
    reg [2:0] wait_count_q;
    reg       request_previous_q;

    // request synchronizer
    wire request_sync;

    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (bist_request),
        .q   (request_sync)
    );

    // march position
    reg [2:0] element_q;
    reg [7:0] step_q;
    reg       phase_q;

    wire has_read      = element_q != 3'd0;
    wire has_write     = element_q != 3'd5;
    wire descending    = element_q == 3'd3 || element_q == 3'd4;
    wire read_value    = element_q == 3'd2 || element_q == 3'd4;
    wire write_value   = element_q == 3'd1 || element_q == 3'd3;
    wire write_now     = has_write && (!has_read || phase_q);
    wire address_done  = !(has_read && has_write) || phase_q;
    wire element_done  = address_done && step_q == 8'd255;
    wire marching      = state_q == STATE_MARCH;
    wire march_advance = marching && address_done;
    wire march_end     = marching && element_done && element_q == 3'd5;

    // sequence
    wire datapath_quiet = receiver_stopped && engine_idle && builder_idle && output_empty;
    wire start          = request_sync && !request_previous_q;

    always @(*) begin
        state_next = state_q;
        case (state_q)
            STATE_IDLE:        if (start) state_next = STATE_DRAIN;
            STATE_DRAIN:       if (datapath_quiet) state_next = STATE_QUIET_ENTER;
            STATE_QUIET_ENTER: if (wait_count_q == QUIET_LAST) state_next = STATE_QUIET_TEST;
            STATE_QUIET_TEST:  if (wait_count_q == QUIET_LAST) state_next = STATE_MARCH;
            STATE_MARCH:       if (march_end) state_next = STATE_FLUSH;
            STATE_FLUSH:       if (wait_count_q == FLUSH_LAST) state_next = STATE_QUIET_LEAVE;
            STATE_QUIET_LEAVE: if (wait_count_q == QUIET_LAST) state_next = STATE_QUIET_FUNC;
            STATE_QUIET_FUNC:  if (wait_count_q == QUIET_LAST) state_next = STATE_RESTART;
            STATE_RESTART:     state_next = STATE_ACK;
            STATE_ACK:         if (!request_sync) state_next = STATE_IDLE;
            default:           state_next = STATE_IDLE;
        endcase
    end

    wire next_in_test = state_next == STATE_QUIET_TEST || state_next == STATE_MARCH ||
                        state_next == STATE_FLUSH || state_next == STATE_QUIET_LEAVE;
    wire next_in_run  = state_next != STATE_IDLE && state_next != STATE_ACK;

    // A request that is already high when the reset ends must fall before it
    // can start a run, so the previous value resets to 1. This keeps a run
    // abandoned by a core reset from starting again on its own.
    always @(posedge clk) begin
        if (rst) begin
            state_q            <= STATE_IDLE;
            wait_count_q       <= 3'd0;
            request_previous_q <= 1'b1;
            stop_request       <= 1'b0;
            bist_running       <= 1'b0;
            bist_clear         <= 1'b0;
            restart            <= 1'b0;
            bist_ack           <= 1'b0;
            func_select        <= 1'b1;
            bist_select        <= 1'b0;
        end else begin
            state_q            <= state_next;
            wait_count_q       <= (state_next == state_q) ? wait_count_q + 3'd1 : 3'd0;
            request_previous_q <= request_sync;
            stop_request       <= next_in_run;
            bist_running       <= next_in_run;
            bist_clear         <= state_q == STATE_IDLE && state_next == STATE_DRAIN;
            restart            <= state_next == STATE_RESTART;
            bist_ack           <= state_next == STATE_ACK;
            func_select        <= !next_in_test;
            bist_select        <= next_in_test;
        end
    end

    // march counters
    always @(posedge clk) begin
        if (rst) begin
            element_q <= 3'd0;
            phase_q   <= 1'b0;
        end else if (marching) begin
            phase_q <= !address_done;
            if (march_end) begin
                element_q <= 3'd0;
            end else if (element_done) begin
                element_q <= element_q + 3'd1;
            end
        end
    end

    wire step_clk;

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (rst | march_advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (rst) begin
            step_q <= 8'd0;
        end else begin
            step_q <= step_q + 8'd1;
        end
    end

    // command outputs
    always @(posedge clk) begin
        if (rst) begin
            bist_en      <= 1'b0;
            bist_we      <= 1'b0;
            bist_data    <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect  <= 1'b0;
        end else begin
            bist_en      <= marching;
            bist_we      <= marching && write_now;
            bist_data    <= write_value;
            bist_compare <= marching && !write_now;
            bist_expect  <= read_value;
        end
    end

    always @(posedge clk) begin
        bist_addr <= step_q ^ {8{descending}};
    end

    // result, held while bist_ack is high
    wire result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (rst | (state_q == STATE_RESTART)),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        if (rst) begin
            bist_result <= 20'd0;
        end else begin
            bist_result <= bist_fail;
        end
    end

endmodule
