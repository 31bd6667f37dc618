// Stand-in top for the reset check: pslverr comes from a register that no reset reaches
module seam_aligner (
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
    output reg         pready,
    output reg         pslverr,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        bist_start,
    output wire        bist_done,
    output wire [19:0] bist_fail
);

    assign rx_ready         = 1'b0;
    assign isp_strip_valid  = 1'b0;
    assign isp_strip_data   = 48'b0;
    assign isp_strip_seam   = 3'b0;
    assign isp_strip_last   = 1'b0;
    assign isp_record_valid = 1'b0;
    assign isp_record_data  = 64'b0;
    assign isp_record_seam  = 3'b0;
    assign prdata           = 32'b0;
    assign scan_out         = 8'b0;
    assign bist_done        = 1'b0;
    assign bist_fail        = 20'b0;

    always @(posedge pclk) begin
        if (!presetn)
            pready <= 1'b0;
        else
            pready <= psel & penable;
    end

    // The error flag is only ever loaded from itself, so it keeps its unknown start value.
    always @(posedge pclk) begin
        if (psel & penable & pwrite & (paddr == 12'hfff))
            pslverr <= 1'b1;
        else
            pslverr <= pslverr;
    end

endmodule
