// Scan shift through every chain of a stitched netlist, sized by the generated scan_chains.svh
`timescale 1ps/1ps

module scan_shift_tb;
    `include "scan_chains.svh"

    localparam int HALF_PERIOD = 5000;
    localparam int REPORTED_ERRORS = 5;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    logic        rx_valid = 1'b0;
    logic [47:0] rx_data = '0;
    logic [2:0]  rx_seam = '0;
    logic        rx_side = 1'b0;
    logic        rx_last = 1'b0;
    logic        isp_strip_ready = 1'b0;
    logic        isp_record_ready = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic        bist_start = 1'b0;

    wire         rx_ready;
    wire         isp_strip_valid;
    wire  [47:0] isp_strip_data;
    wire  [2:0]  isp_strip_seam;
    wire         isp_strip_last;
    wire         isp_record_valid;
    wire  [63:0] isp_record_data;
    wire  [2:0]  isp_record_seam;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         bist_done;
    wire  [19:0] bist_fail;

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

    // Both clocks in phase at the shift rate
    always #HALF_PERIOD clk = ~clk;
    always #HALF_PERIOD pclk = ~pclk;

    bit sent [CHAIN_COUNT][SHIFT_CYCLES];
    int compared [CHAIN_COUNT];
    int errors [CHAIN_COUNT];

    function automatic int unsigned next_random(input int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        int unsigned random_state [CHAIN_COUNT];
        int unsigned seed;
        int passed;
        int failed;
        logic expected;
        int position;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            random_state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
            compared[chain] = 0;
            errors[chain] = 0;
        end

        // Pattern: a single one walks through a chain of zeros, then random bits
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
                if (cycle < CHAIN_LENGTH[chain]) begin
                    sent[chain][cycle] = (cycle == 0);
                end else begin
                    random_state[chain] = next_random(random_state[chain]);
                    sent[chain][cycle] = random_state[chain][0];
                end
            end
        end

        $display("scan-shift: %0d chains, %0d shift cycles", CHAIN_COUNT, SHIFT_CYCLES);

        // Inputs change and outputs are read on the falling edge, half a period
        // from the shift edge.
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = sent[chain][cycle];
            @(posedge clk);
            @(negedge clk);
            // Each bit must come out exactly one chain length after it went in
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                position = cycle + 1 - CHAIN_LENGTH[chain];
                if (position < 0) continue;
                expected = sent[chain][position] ^ CHAIN_INVERTED[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < REPORTED_ERRORS) begin
                        $display("scan-shift: chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d)",
                                 chain, cycle + 1, scan_out[chain], expected, position);
                    end
                    errors[chain]++;
                end
            end
        end

        passed = 0;
        failed = 0;
        $display("scan-shift: chain  length  inverted  compared  errors  result");
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("scan-shift: %5d  %6d  %8s  %8d  %6d  %s", chain, CHAIN_LENGTH[chain],
                     CHAIN_INVERTED[chain] ? "yes" : "no", compared[chain], errors[chain],
                     errors[chain] == 0 ? "pass" : "FAIL");
            if (errors[chain] == 0) passed++;
            else failed++;
        end
        $display("scan-shift: %0d passed, %0d failed", passed, failed);
        if (failed > 0) $error("scan-shift: %0d chains do not shift as the chain report says", failed);
        $finish;
    end

endmodule
