// Four-state reset check: no control output of seam_aligner is X or Z once the resets are released
`timescale 1ns/1ps

module reset_x_tb;

    localparam int RESET_PCLK_CYCLES = 8;
    localparam int CHECK_CLK_CYCLES  = 400;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;

    logic        rx_valid = 1'b0;
    logic        rx_ready;
    logic [47:0] rx_data = '0;
    logic [2:0]  rx_seam = '0;
    logic        rx_side = 1'b0;
    logic        rx_last = 1'b0;

    logic        isp_strip_valid;
    logic        isp_strip_ready = 1'b1;
    logic [47:0] isp_strip_data;
    logic [2:0]  isp_strip_seam;
    logic        isp_strip_last;
    logic        isp_record_valid;
    logic        isp_record_ready = 1'b1;
    logic [63:0] isp_record_data;
    logic [2:0]  isp_record_seam;

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        bist_start = 1'b0;
    logic        bist_done;
    logic [19:0] bist_fail;

    always #0.5 clk = ~clk;
    always #2.5 pclk = ~pclk;

    seam_aligner dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_valid         (rx_valid),
        .rx_ready         (rx_ready),
        .rx_data          (rx_data),
        .rx_seam          (rx_seam),
        .rx_side          (rx_side),
        .rx_last          (rx_last),
        .isp_strip_valid  (isp_strip_valid),
        .isp_strip_ready  (isp_strip_ready),
        .isp_strip_data   (isp_strip_data),
        .isp_strip_seam   (isp_strip_seam),
        .isp_strip_last   (isp_strip_last),
        .isp_record_valid (isp_record_valid),
        .isp_record_ready (isp_record_ready),
        .isp_record_data  (isp_record_data),
        .isp_record_seam  (isp_record_seam),
        .pclk             (pclk),
        .presetn          (presetn),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .bist_start       (bist_start),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail)
    );

    // control outputs, in port order
    wire [26:0] controls = {rx_ready, isp_strip_valid, isp_strip_last, isp_record_valid,
                            pready, pslverr, bist_done, bist_fail};

    function automatic string unknown_controls();
        string names = "";
        if ($isunknown(rx_ready))         names = {names, " rx_ready"};
        if ($isunknown(isp_strip_valid))  names = {names, " isp_strip_valid"};
        if ($isunknown(isp_strip_last))   names = {names, " isp_strip_last"};
        if ($isunknown(isp_record_valid)) names = {names, " isp_record_valid"};
        if ($isunknown(pready))           names = {names, " pready"};
        if ($isunknown(pslverr))          names = {names, " pslverr"};
        if ($isunknown(bist_done))        names = {names, " bist_done"};
        if ($isunknown(bist_fail))        names = {names, " bist_fail"};
        return names;
    endfunction

    int checked = 0;
    int unknown = 0;

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // both resets together
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        rst_n   = 1'b1;
        presetn = 1'b1;

        // Sample on the falling edge of clk, away from both clocks' rising edges.
        repeat (CHECK_CLK_CYCLES) begin
            @(negedge clk);
            checked++;
            if ($isunknown(controls)) begin
                unknown++;
                if (unknown <= 10) begin
                    $display("%t: unknown control output:%s", $realtime, unknown_controls());
                end
            end
        end

        if (unknown != 0) begin
            $error("reset-x: %0d of %0d cycles after reset had an unknown control output", unknown, checked);
        end else begin
            $display("reset-x: %0d cycles after reset, every control output known", checked);
        end
        $finish;
    end

endmodule
