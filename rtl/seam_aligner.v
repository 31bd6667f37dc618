// Seam aligner of the line-scan camera processor.
// The receiver stage writes the five seams' strips into their slices, the
// builder adds pyramid levels 1 and 2, and the engine estimates each seam's
// displacement once per line and streams the warped centre line to the blend
// unit, which returns the blended strip and the seam's record to the ISP.
module seam_aligner #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [47:0] rx_data,
    input  wire [2:0]  rx_seam,
    input  wire        rx_side,
    input  wire        rx_last,

    output wire        isp_strip_valid,
    input  wire        isp_strip_ready,
    output wire [47:0] isp_strip_data,
    output wire [2:0]  isp_strip_seam,
    output wire        isp_strip_last,

    output wire        isp_record_valid,
    input  wire        isp_record_ready,
    output wire [63:0] isp_record_data,
    output wire [2:0]  isp_record_seam,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        bist_start,
    output wire        bist_done,
    output wire [19:0] bist_fail
);

    // Scan chains are stitched in the layout
    assign scan_out = 8'b0;

    // Resets
    wire rst;
    wire prst;

    reset_synchronizer u_core_reset (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (rst)
    );

    reset_synchronizer u_apb_reset (
        .clk       (pclk),
        .reset_n   (presetn),
        .test_mode (test_mode),
        .reset     (prst)
    );

    // Receiver to slices and row filter
    wire [2:0]   wr_seam;
    wire         wr_ref_en;
    wire [7:0]   wr_ref_addr;
    wire [127:0] wr_ref_data;
    wire         wr_even_en;
    wire         wr_odd_en;
    wire [7:0]   wr_warp_addr;
    wire [63:0]  wr_warp_data;

    wire         beat_valid;
    wire [2:0]   beat_seam;
    wire         beat_side;
    wire [3:0]   beat_index;
    wire [47:0]  beat_data;
    wire [15:0]  beat_line;

    wire         line_commit;
    wire [15:0]  line_number;
    wire         line_filled;
    wire [4:0]   seam_done;
    wire         stop_request;
    wire         receiver_stopped;
    wire         restart;
    wire         order_error;
    wire [15:0]  lines_in;
    wire         filled;

    receiver_stage u_receiver (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .rx_valid         (rx_valid),
        .rx_ready         (rx_ready),
        .rx_data          (rx_data),
        .rx_seam          (rx_seam),
        .rx_side          (rx_side),
        .rx_last          (rx_last),
        .wr_seam          (wr_seam),
        .wr_ref_en        (wr_ref_en),
        .wr_ref_addr      (wr_ref_addr),
        .wr_ref_data      (wr_ref_data),
        .wr_even_en       (wr_even_en),
        .wr_odd_en        (wr_odd_en),
        .wr_warp_addr     (wr_warp_addr),
        .wr_warp_data     (wr_warp_data),
        .beat_valid       (beat_valid),
        .beat_seam        (beat_seam),
        .beat_side        (beat_side),
        .beat_index       (beat_index),
        .beat_data        (beat_data),
        .beat_line        (beat_line),
        .line_commit      (line_commit),
        .line_number      (line_number),
        .line_filled      (line_filled),
        .seam_done        (seam_done),
        .stop_request     (stop_request),
        .receiver_stopped (receiver_stopped),
        .restart          (restart),
        .order_error      (order_error),
        .lines_in         (lines_in),
        .filled           (filled)
    );

    // Level-0 row partials
    wire [2:0]  filter_seam;
    wire        filter_en;
    wire [7:0]  filter_addr;
    wire [63:0] filter_data;

    pyramid_row_filter u_row_filter (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_seam   (beat_seam),
        .beat_side   (beat_side),
        .beat_index  (beat_index),
        .beat_data   (beat_data),
        .beat_line   (beat_line),
        .filter_seam (filter_seam),
        .filter_en   (filter_en),
        .filter_addr (filter_addr),
        .filter_data (filter_data)
    );

    // Pyramid levels 1 and 2
    wire [4:0]  built;
    wire        builder_idle;
    wire [2:0]  build_seam;
    wire        build_en;
    wire        build_we;
    wire [7:0]  build_addr;
    wire [63:0] build_data;

    wire [5*128-1:0] ref_q;
    wire [5*64-1:0]  even_q;
    wire [5*64-1:0]  odd_q;
    wire [5*64-1:0]  pyr_q;

    pyramid_builder u_builder (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .line_commit  (line_commit),
        .line_number  (line_number),
        .built        (built),
        .builder_idle (builder_idle),
        .build_seam   (build_seam),
        .build_en     (build_en),
        .build_we     (build_we),
        .build_addr   (build_addr),
        .build_data   (build_data),
        .pyr_q        (pyr_q)
    );

    // Engine
    wire [2:0]  read_seam;
    wire        read_ref_en;
    wire [7:0]  read_ref_addr;
    wire        read_even_en;
    wire [7:0]  read_even_addr;
    wire        read_odd_en;
    wire [7:0]  read_odd_addr;
    wire        read_pyr_en;
    wire [7:0]  read_pyr_addr;

    wire [5*32-1:0] init_displacement;
    wire [5*32-1:0] init_gain_offset;
    wire [5*32-1:0] displacement;
    wire [5*32-1:0] gain_offset;
    wire [2:0]      current_seam;
    wire [15:0]     current_gain;
    wire [15:0]     current_offset;
    wire            engine_idle;
    wire            output_room;
    wire            output_empty;

    wire              blend_valid;
    wire [2:0]        blend_seam;
    wire [5:0]        blend_column;
    wire [LANES*12-1:0] blend_ref;
    wire [LANES*12-1:0] blend_interp;
    wire [LANES*12-1:0] blend_corrected;
    wire [LANES-1:0]  blend_inside;
    wire              blend_last;
    wire [15:0]       blend_dx;
    wire [15:0]       blend_dy;

    engine #(
        .LANES (LANES)
    ) u_engine (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .line_commit       (line_commit),
        .line_number       (line_number),
        .line_filled       (line_filled),
        .built             (built),
        .seam_done         (seam_done),
        .engine_idle       (engine_idle),
        .restart           (restart),
        .read_seam         (read_seam),
        .read_ref_en       (read_ref_en),
        .read_ref_addr     (read_ref_addr),
        .read_even_en      (read_even_en),
        .read_even_addr    (read_even_addr),
        .read_odd_en       (read_odd_en),
        .read_odd_addr     (read_odd_addr),
        .read_pyr_en       (read_pyr_en),
        .read_pyr_addr     (read_pyr_addr),
        .ref_q             (ref_q),
        .even_q            (even_q),
        .odd_q             (odd_q),
        .pyr_q             (pyr_q),
        .init_displacement (init_displacement),
        .displacement      (displacement),
        .current_seam      (current_seam),
        .current_gain      (current_gain),
        .current_offset    (current_offset),
        .output_room       (output_room),
        .blend_valid       (blend_valid),
        .blend_seam        (blend_seam),
        .blend_column      (blend_column),
        .blend_ref         (blend_ref),
        .blend_interp      (blend_interp),
        .blend_corrected   (blend_corrected),
        .blend_inside      (blend_inside),
        .blend_last        (blend_last),
        .blend_dx          (blend_dx),
        .blend_dy          (blend_dy)
    );

    // Blend, tracker and ISP links
    gain_blend #(
        .LANES (LANES)
    ) u_blend (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .line_filled      (line_filled),
        .restart          (restart),
        .init_gain_offset (init_gain_offset),
        .gain_offset      (gain_offset),
        .current_seam     (current_seam),
        .current_gain     (current_gain),
        .current_offset   (current_offset),
        .blend_valid      (blend_valid),
        .blend_seam       (blend_seam),
        .blend_column     (blend_column),
        .blend_ref        (blend_ref),
        .blend_interp     (blend_interp),
        .blend_corrected  (blend_corrected),
        .blend_inside     (blend_inside),
        .blend_last       (blend_last),
        .blend_dx         (blend_dx),
        .blend_dy         (blend_dy),
        .output_room      (output_room),
        .output_empty     (output_empty),
        .isp_strip_valid  (isp_strip_valid),
        .isp_strip_ready  (isp_strip_ready),
        .isp_strip_data   (isp_strip_data),
        .isp_strip_seam   (isp_strip_seam),
        .isp_strip_last   (isp_strip_last),
        .isp_record_valid (isp_record_valid),
        .isp_record_ready (isp_record_ready),
        .isp_record_data  (isp_record_data),
        .isp_record_seam  (isp_record_seam)
    );

    // BIST controller
    wire        func_select;
    wire        bist_select;
    wire        bist_en;
    wire        bist_we;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_compare;
    wire        bist_expect;
    wire        bist_clear;
    wire [19:0] bist_fail_flags;
    wire        bist_request;
    wire        bist_ack;
    wire [19:0] bist_result;
    wire        bist_running;

    bist_controller u_bist (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .bist_request     (bist_request),
        .bist_ack         (bist_ack),
        .bist_result      (bist_result),
        .bist_running     (bist_running),
        .stop_request     (stop_request),
        .receiver_stopped (receiver_stopped),
        .engine_idle      (engine_idle),
        .builder_idle     (builder_idle),
        .output_empty     (output_empty),
        .restart          (restart),
        .func_select      (func_select),
        .bist_select      (bist_select),
        .bist_en          (bist_en),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_expect      (bist_expect),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail_flags)
    );

    // Seam slices
    genvar seam;
    generate
        for (seam = 0; seam < 5; seam = seam + 1) begin : g_seam
            wire write_here = (wr_seam == seam);
            wire filter_here = (filter_seam == seam);
            wire build_here = (build_seam == seam);
            wire read_here = (read_seam == seam);

            seam_slice u_slice (
                .clk            (clk),
                .rst            (rst),
                .scan_en        (scan_en),
                .wr_ref_en      (wr_ref_en & write_here),
                .wr_ref_addr    (wr_ref_addr),
                .wr_ref_data    (wr_ref_data),
                .wr_even_en     (wr_even_en & write_here),
                .wr_odd_en      (wr_odd_en & write_here),
                .wr_warp_addr   (wr_warp_addr),
                .wr_warp_data   (wr_warp_data),
                .filter_en      (filter_en & filter_here),
                .filter_addr    (filter_addr),
                .filter_data    (filter_data),
                .build_en       (build_en & build_here),
                .build_we       (build_we),
                .build_addr     (build_addr),
                .build_data     (build_data),
                .read_ref_en    (read_ref_en & read_here),
                .read_ref_addr  (read_ref_addr),
                .read_even_en   (read_even_en & read_here),
                .read_even_addr (read_even_addr),
                .read_odd_en    (read_odd_en & read_here),
                .read_odd_addr  (read_odd_addr),
                .read_pyr_en    (read_pyr_en & read_here),
                .read_pyr_addr  (read_pyr_addr),
                .ref_q          (ref_q[seam*128 +: 128]),
                .even_q         (even_q[seam*64 +: 64]),
                .odd_q          (odd_q[seam*64 +: 64]),
                .pyr_q          (pyr_q[seam*64 +: 64]),
                .func_select    (func_select),
                .bist_select    (bist_select),
                .bist_en        (bist_en),
                .bist_we        (bist_we),
                .bist_addr      (bist_addr),
                .bist_data      (bist_data),
                .bist_compare   (bist_compare),
                .bist_expect    (bist_expect),
                .bist_clear     (bist_clear),
                .bist_fail      (bist_fail_flags[seam*4 +: 4])
            );
        end
    endgenerate

    // Core registers
    wire        apb_request;
    wire        apb_write;
    wire [11:0] apb_addr;
    wire [31:0] apb_wdata;
    wire        apb_ack;
    wire [31:0] apb_rdata;
    wire        apb_error;
    wire        core_in_reset;

    core_registers u_regs (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .apb_request       (apb_request),
        .apb_write         (apb_write),
        .apb_addr          (apb_addr),
        .apb_wdata         (apb_wdata),
        .apb_ack           (apb_ack),
        .apb_rdata         (apb_rdata),
        .apb_error         (apb_error),
        .core_in_reset     (core_in_reset),
        .init_displacement (init_displacement),
        .init_gain_offset  (init_gain_offset),
        .displacement      (displacement),
        .gain_offset       (gain_offset),
        .order_error       (order_error),
        .lines_in          (lines_in),
        .filled            (filled)
    );

    // APB slave
    apb_bridge u_apb (
        .pclk          (pclk),
        .prst          (prst),
        .scan_en       (scan_en),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .bist_start    (bist_start),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .apb_request   (apb_request),
        .apb_write     (apb_write),
        .apb_addr      (apb_addr),
        .apb_wdata     (apb_wdata),
        .apb_ack       (apb_ack),
        .apb_rdata     (apb_rdata),
        .apb_error     (apb_error),
        .core_in_reset (core_in_reset),
        .bist_request  (bist_request),
        .bist_ack      (bist_ack),
        .bist_result   (bist_result)
    );

endmodule
