// The APB bridge serves the APB-side registers at once and passes every other address
// to the core registers over a four-phase request and acknowledge. A new request is only
// raised with the acknowledge low and the core out of reset, and while the core is seen
// in reset a core access ends at once with pslverr. It also runs the BIST handshake.
module apb_bridge (
    input  wire         pclk,
    input  wire         prst,
    input  wire         scan_en,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    output wire         apb_request,
    output wire         apb_write,
    output wire [11:0]  apb_addr,
    output wire [31:0]  apb_wdata,
    input  wire         apb_ack,
    input  wire [31:0]  apb_rdata,
    input  wire         apb_error,
    input  wire         core_in_reset,

    input  wire         bist_start,
    output wire         bist_done,
    output wire [19:0]  bist_fail,
    output wire         bist_request,
    input  wire         bist_ack,
    input  wire [19:0]  bist_result
);

    localparam [31:0] ID_VALUE = 32'h5EA1_0100;

    localparam [1:0] BIST_IDLE    = 2'd0;
    localparam [1:0] BIST_ARM     = 2'd1;
    localparam [1:0] BIST_REQUEST = 2'd2;
    localparam [1:0] BIST_RELEASE = 2'd3;

    // Levels from clk
    wire ack_seen;
    wire in_reset_seen;
    wire bist_ack_seen;

    synchronizer #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (pclk),
        .d   (apb_ack),
        .q   (ack_seen)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_in_reset_sync (
        .clk (pclk),
        .d   (core_in_reset),
        .q   (in_reset_seen)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_bist_ack_sync (
        .clk (pclk),
        .d   (bist_ack),
        .q   (bist_ack_seen)
    );

    // Access decode
    reg pready_q;
    reg pslverr_q;
    reg request_q;

    reg  start_held_q;

    // An access starts in its setup phase. A core access that must wait for the
    // last acknowledge to fall is held into the access phase.
    wire start_access = psel & ~pready_q & ~request_q & (~penable | start_held_q);
    wire local_page   = (paddr[11:4] == 8'd0);
    wire local_error  = (paddr[1:0] != 2'b00);
    wire local_access = start_access & local_page;
    wire core_access  = start_access & ~local_page;
    wire core_refused = core_access & in_reset_seen;
    wire raise        = core_access & ~in_reset_seen & ~ack_seen;
    wire take_ack     = request_q & ack_seen;

    // BIST start
    reg        bist_start_q;
    reg        bist_start_prev_q;
    reg [1:0]  bist_state_q;
    reg        bist_request_q;
    reg        done_q;
    reg        aborted_q;
    reg [19:0] fail_q;

    always @(posedge pclk) begin
        bist_start_q      <= bist_start;
        bist_start_prev_q <= bist_start_q;
    end

    wire control_write = local_access & ~local_error & pwrite & (paddr[3:2] == 2'd1) & pwdata[0];
    wire pin_start     = bist_start_q & ~bist_start_prev_q;
    wire start_idle    = (bist_state_q == BIST_IDLE) | (bist_state_q == BIST_RELEASE);
    wire start_run     = start_idle & (control_write | pin_start);
    wire abort_run     = ((bist_state_q == BIST_ARM) | (bist_state_q == BIST_REQUEST)) & in_reset_seen;
    wire finish_run    = (bist_state_q == BIST_REQUEST) & ~in_reset_seen & bist_ack_seen;

    // BIST handshake
    // A run is armed first, and its request is raised only once the acknowledge of the
    // last run has fallen. A core reset seen before the result ends the run as aborted.
    always @(posedge pclk) begin
        if (prst) begin
            bist_state_q   <= BIST_IDLE;
            bist_request_q <= 1'b0;
            done_q         <= 1'b0;
            aborted_q      <= 1'b0;
        end else begin
            case (bist_state_q)
                BIST_IDLE: begin
                    if (start_run) begin
                        bist_state_q <= BIST_ARM;
                        done_q       <= 1'b0;
                        aborted_q    <= 1'b0;
                    end
                end
                BIST_ARM: begin
                    if (abort_run) begin
                        bist_state_q <= BIST_RELEASE;
                        done_q       <= 1'b1;
                        aborted_q    <= 1'b1;
                    end else if (!bist_ack_seen) begin
                        bist_state_q   <= BIST_REQUEST;
                        bist_request_q <= 1'b1;
                    end
                end
                BIST_REQUEST: begin
                    if (abort_run) begin
                        bist_state_q   <= BIST_RELEASE;
                        bist_request_q <= 1'b0;
                        done_q         <= 1'b1;
                        aborted_q      <= 1'b1;
                    end else if (finish_run) begin
                        bist_state_q   <= BIST_RELEASE;
                        bist_request_q <= 1'b0;
                        done_q         <= 1'b1;
                    end
                end
                default: begin
                    if (start_run) begin
                        bist_state_q <= BIST_ARM;
                        done_q       <= 1'b0;
                        aborted_q    <= 1'b0;
                    end else if (!bist_ack_seen) begin
                        bist_state_q <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    // bist_result is stable while bist_ack is high, so it is only taken in finish_run.
    wire fail_load = prst | start_run | abort_run | finish_run;
    wire fail_clk;

    clock_gate u_fail_gate (
        .clk         (pclk),
        .enable      (fail_load),
        .test_enable (scan_en),
        .gated_clk   (fail_clk)
    );

    always @(posedge fail_clk) begin
        if (prst | start_run)
            fail_q <= 20'd0;
        else if (abort_run)
            fail_q <= 20'hfffff;
        else
            fail_q <= bist_result;
    end

    // Request to the core
    // The held request fields have no reset, so an APB reset can never change them
    // while the core may still be sampling a request it has seen.
    reg        request_write_q;
    reg [11:0] request_addr_q;
    reg [31:0] request_wdata_q;
    wire       request_clk;

    clock_gate u_request_gate (
        .clk         (pclk),
        .enable      (raise),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_write_q <= pwrite;
        request_addr_q  <= paddr;
        request_wdata_q <= pwdata;
    end

    always @(posedge pclk) begin
        if (prst)
            request_q <= 1'b0;
        else if (raise)
            request_q <= 1'b1;
        else if (take_ack)
            request_q <= 1'b0;
    end

    // APB-side read data
    // The release state only waits for the last acknowledge to fall, and a new
    // start is taken there, so it does not count as busy.
    wire        bist_busy   = (bist_state_q == BIST_ARM) | (bist_state_q == BIST_REQUEST);
    wire [31:0] bist_status = {28'd0, |fail_q, aborted_q, bist_busy, done_q};
    wire [31:0] local_data  = (paddr[3:2] == 2'd0) ? ID_VALUE :
                              (paddr[3:2] == 2'd2) ? bist_status :
                              (paddr[3:2] == 2'd3) ? {12'd0, fail_q} :
                                                     32'd0;

    // Completion
    wire       complete = local_access | core_refused | take_ack;
    reg [31:0] prdata_q;
    wire       prdata_clk;

    clock_gate u_prdata_gate (
        .clk         (pclk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (prdata_clk)
    );

    always @(posedge prdata_clk) begin
        if (take_ack)
            prdata_q <= apb_rdata;
        else if (local_access & ~local_error & ~pwrite)
            prdata_q <= local_data;
        else
            prdata_q <= 32'd0;
    end

    always @(posedge pclk) begin
        if (prst)
            start_held_q <= 1'b0;
        else
            start_held_q <= core_access & ~core_refused & ~raise;
    end

    always @(posedge pclk) begin
        if (prst) begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
        end else begin
            pready_q  <= complete;
            pslverr_q <= take_ack      ? apb_error :
                         core_refused  ? 1'b1 :
                         local_access  ? local_error :
                                         1'b0;
        end
    end

    assign prdata       = prdata_q;
    assign pready       = pready_q;
    assign pslverr      = pslverr_q;

    assign apb_request  = request_q;
    assign apb_write    = request_write_q;
    assign apb_addr     = request_addr_q;
    assign apb_wdata    = request_wdata_q;

    assign bist_request = bist_request_q;
    assign bist_done    = done_q;
    assign bist_fail    = fail_q;

endmodule
