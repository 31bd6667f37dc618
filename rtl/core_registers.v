// The core register file answers the APB bridge's four-phase request on clk. A request
// seen high with the acknowledge low is carried out in one cycle, and apb_ack then stays
// high with the read data and error held until the request falls. A request seen during
// a core reset or the 16 cycles after it gets an error acknowledge once that time is over.
module core_registers (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         apb_request,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire         apb_ack,
    output wire [31:0]  apb_rdata,
    output wire         apb_error,
    output wire         core_in_reset,

    input  wire         order_error,
    input  wire [15:0]  lines_in,
    input  wire         filled,

    output wire [159:0] init_displacement,
    output wire [159:0] init_gain_offset,
    input  wire [159:0] displacement,
    input  wire [159:0] gain_offset
);

    localparam [31:0] GAIN_OFFSET_RESET = 32'h0000_1000;

    // Request from pclk
    wire request_seen;

    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (apb_request),
        .q   (request_seen)
    );

    // In-reset flag, stretched by 16 cycles
    reg [3:0] stretch_q;
    reg       in_reset_q;

    always @(posedge clk) begin
        if (rst) begin
            stretch_q  <= 4'd15;
            in_reset_q <= 1'b1;
        end else begin
            if (stretch_q != 4'd0)
                stretch_q <= stretch_q - 4'd1;
            in_reset_q <= (stretch_q != 4'd0);
        end
    end

    // A request seen during the reset or its stretch is stale until it falls. It has no
    // reset of its own because it must remember a request that was high across the reset.
    reg stale_q;

    always @(posedge clk) begin
        stale_q <= request_seen & (stale_q | rst | in_reset_q);
    end

    // Address decode
    reg        ack_q;
    wire       access = request_seen & ~ack_q & ~in_reset_q & ~rst;

    wire       is_status       = (apb_addr == 12'h010);
    wire       is_status_clear = (apb_addr == 12'h014);
    wire [2:0] seam            = apb_addr[6:4];
    wire [1:0] register        = apb_addr[3:2];
    wire       seam_page       = (apb_addr[11:7] == 5'b00010) & (seam < 3'd5) & (apb_addr[1:0] == 2'b00);
    wire       mapped          = is_status | is_status_clear | seam_page;
    wire       access_error    = stale_q | ~mapped;
    wire       write           = access & apb_write & ~access_error;

    // Sticky order error
    reg order_error_q;

    always @(posedge clk) begin
        if (rst)
            order_error_q <= 1'b0;
        else if (order_error)
            order_error_q <= 1'b1;
        else if (write & is_status_clear & apb_wdata[0])
            order_error_q <= 1'b0;
    end

    // INIT registers, one pair a seam
    wire [31:0] seam_read [0:4];

    genvar s;
    generate
        for (s = 0; s < 5; s = s + 1) begin : g_seam
            reg  [31:0] init_displacement_q;
            reg  [31:0] init_gain_offset_q;
            wire        displacement_clk;
            wire        gain_offset_clk;

            wire seam_write = write & seam_page & (seam == s);

            clock_gate u_displacement_gate (
                .clk         (clk),
                .enable      (rst | (seam_write & (register == 2'd0))),
                .test_enable (scan_en),
                .gated_clk   (displacement_clk)
            );

            clock_gate u_gain_offset_gate (
                .clk         (clk),
                .enable      (rst | (seam_write & (register == 2'd1))),
                .test_enable (scan_en),
                .gated_clk   (gain_offset_clk)
            );

            always @(posedge displacement_clk) begin
                if (rst)
                    init_displacement_q <= 32'd0;
                else
                    init_displacement_q <= apb_wdata;
            end

            always @(posedge gain_offset_clk) begin
                if (rst)
                    init_gain_offset_q <= GAIN_OFFSET_RESET;
                else
                    init_gain_offset_q <= apb_wdata;
            end

            assign seam_read[s] = (register == 2'd0) ? init_displacement_q :
                                  (register == 2'd1) ? init_gain_offset_q :
                                  (register == 2'd2) ? displacement[32*s +: 32] :
                                                       gain_offset[32*s +: 32];

            assign init_displacement[32*s +: 32] = init_displacement_q;
            assign init_gain_offset[32*s +: 32]  = init_gain_offset_q;
        end
    endgenerate

    // Read data
    wire [31:0] status    = {lines_in, 14'd0, filled, order_error_q};
    wire [31:0] read_data = is_status ? status :
                            seam_page ? seam_read[seam] :
                                        32'd0;

    // Acknowledge with held data
    // ack_rdata_q and ack_error_q have no reset, so an acknowledge that was already on its
    // way when the core reset began still returns the value that was read.
    reg [31:0] ack_rdata_q;
    reg        ack_error_q;
    wire       ack_clk;

    clock_gate u_ack_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (ack_clk)
    );

    always @(posedge ack_clk) begin
        ack_rdata_q <= read_data;
        ack_error_q <= access_error;
    end

    always @(posedge clk) begin
        if (rst)
            ack_q <= 1'b0;
        else if (access)
            ack_q <= 1'b1;
        else if (!request_seen)
            ack_q <= 1'b0;
    end

    assign apb_ack       = ack_q;
    assign apb_rdata     = ack_rdata_q;
    assign apb_error     = ack_error_q;
    assign core_in_reset = in_reset_q;

endmodule
