// One seam's four macros with their request multiplexers, transport and read
// registers, and the BIST comparators. Each functional request is picked by
// port priority (receiver or row filter write, then builder, then engine read),
// registered once and passed through the macro's test multiplexer. Read words
// are registered once after the macro and feed both the datapath and a
// whole-word comparator with a sticky fail flag per macro.
module seam_slice (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         wr_ref_en,
    input  wire [7:0]   wr_ref_addr,
    input  wire [127:0] wr_ref_data,
    input  wire         wr_even_en,
    input  wire         wr_odd_en,
    input  wire [7:0]   wr_warp_addr,
    input  wire [63:0]  wr_warp_data,

    input  wire         filter_en,
    input  wire [7:0]   filter_addr,
    input  wire [63:0]  filter_data,

    input  wire         build_en,
    input  wire         build_we,
    input  wire [7:0]   build_addr,
    input  wire [63:0]  build_data,

    input  wire         read_ref_en,
    input  wire [7:0]   read_ref_addr,
    input  wire         read_even_en,
    input  wire [7:0]   read_even_addr,
    input  wire         read_odd_en,
    input  wire [7:0]   read_odd_addr,
    input  wire         read_pyr_en,
    input  wire [7:0]   read_pyr_addr,

    output reg  [127:0] ref_q,
    output reg  [63:0]  even_q,
    output reg  [63:0]  odd_q,
    output reg  [63:0]  pyr_q,

    input  wire         func_select,
    input  wire         bist_select,
    input  wire         bist_en,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_compare,
    input  wire         bist_expect,
    input  wire         bist_clear,
    output reg  [3:0]   bist_fail
);

    // Read latency, relied on by the engine and the builder: a read enable
    // registered in the requester during cycle t is in the transport register
    // during t+1, the macro samples it at the edge that ends t+1, rd_out is
    // valid during t+2, and the *_q register holds the word from t+3 until the
    // next read of that macro returns. BIST reads take the same path from the
    // slice's own command register, and their compare is made on *_q.

    // request selection
    wire       ref_request  = wr_ref_en | read_ref_en;
    wire [7:0] ref_addr     = wr_ref_en ? wr_ref_addr : read_ref_addr;

    wire       even_request = wr_even_en | read_even_en;
    wire [7:0] even_addr    = wr_even_en ? wr_warp_addr : read_even_addr;

    wire       odd_request  = wr_odd_en | read_odd_en;
    wire [7:0] odd_addr     = wr_odd_en ? wr_warp_addr : read_odd_addr;

    wire        pyr_write   = filter_en | (build_en & build_we);
    wire        pyr_request = filter_en | build_en | read_pyr_en;
    wire [7:0]  pyr_addr    = filter_en ? filter_addr : (build_en ? build_addr : read_pyr_addr);
    wire [63:0] pyr_data    = filter_en ? filter_data : build_data;

    // transport registers, control
    reg ref_ce_q;
    reg ref_we_q;
    reg even_ce_q;
    reg even_we_q;
    reg odd_ce_q;
    reg odd_we_q;
    reg pyr_ce_q;
    reg pyr_we_q;

    always @(posedge clk) begin
        if (rst) begin
            ref_ce_q  <= 1'b0;
            ref_we_q  <= 1'b0;
            even_ce_q <= 1'b0;
            even_we_q <= 1'b0;
            odd_ce_q  <= 1'b0;
            odd_we_q  <= 1'b0;
            pyr_ce_q  <= 1'b0;
            pyr_we_q  <= 1'b0;
        end else begin
            ref_ce_q  <= ref_request;
            ref_we_q  <= wr_ref_en;
            even_ce_q <= even_request;
            even_we_q <= wr_even_en;
            odd_ce_q  <= odd_request;
            odd_we_q  <= wr_odd_en;
            pyr_ce_q  <= pyr_request;
            pyr_we_q  <= pyr_write;
        end
    end

    // transport registers, address and data
    wire ref_addr_clk;
    wire ref_data_clk;
    wire even_addr_clk;
    wire even_data_clk;
    wire odd_addr_clk;
    wire odd_data_clk;
    wire pyr_addr_clk;
    wire pyr_data_clk;

    clock_gate u_ref_addr_gate  (.clk(clk), .enable(ref_request),  .test_enable(scan_en), .gated_clk(ref_addr_clk));
    clock_gate u_ref_data_gate  (.clk(clk), .enable(wr_ref_en),    .test_enable(scan_en), .gated_clk(ref_data_clk));
    clock_gate u_even_addr_gate (.clk(clk), .enable(even_request), .test_enable(scan_en), .gated_clk(even_addr_clk));
    clock_gate u_even_data_gate (.clk(clk), .enable(wr_even_en),   .test_enable(scan_en), .gated_clk(even_data_clk));
    clock_gate u_odd_addr_gate  (.clk(clk), .enable(odd_request),  .test_enable(scan_en), .gated_clk(odd_addr_clk));
    clock_gate u_odd_data_gate  (.clk(clk), .enable(wr_odd_en),    .test_enable(scan_en), .gated_clk(odd_data_clk));
    clock_gate u_pyr_addr_gate  (.clk(clk), .enable(pyr_request),  .test_enable(scan_en), .gated_clk(pyr_addr_clk));
    clock_gate u_pyr_data_gate  (.clk(clk), .enable(pyr_write),    .test_enable(scan_en), .gated_clk(pyr_data_clk));

    reg [7:0]   ref_addr_q;
    reg [127:0] ref_wdata_q;
    reg [7:0]   even_addr_q;
    reg [63:0]  even_wdata_q;
    reg [7:0]   odd_addr_q;
    reg [63:0]  odd_wdata_q;
    reg [7:0]   pyr_addr_q;
    reg [63:0]  pyr_wdata_q;

    always @(posedge ref_addr_clk) begin
        ref_addr_q <= ref_addr;
    end

    always @(posedge ref_data_clk) begin
        ref_wdata_q <= wr_ref_data;
    end

    always @(posedge even_addr_clk) begin
        even_addr_q <= even_addr;
    end

    always @(posedge even_data_clk) begin
        even_wdata_q <= wr_warp_data;
    end

    always @(posedge odd_addr_clk) begin
        odd_addr_q <= odd_addr;
    end

    always @(posedge odd_data_clk) begin
        odd_wdata_q <= wr_warp_data;
    end

    always @(posedge pyr_addr_clk) begin
        pyr_addr_q <= pyr_addr;
    end

    always @(posedge pyr_data_clk) begin
        pyr_wdata_q <= pyr_data;
    end

    // BIST command register
    reg       test_en_q;
    reg       test_we_q;
    reg       test_compare_q;
    reg       test_expect_q;
    reg       test_clear_q;
    reg [7:0] test_addr_q;
    reg       test_data_q;

    always @(posedge clk) begin
        if (rst) begin
            test_en_q      <= 1'b0;
            test_we_q      <= 1'b0;
            test_compare_q <= 1'b0;
            test_expect_q  <= 1'b0;
            test_clear_q   <= 1'b0;
        end else begin
            test_en_q      <= bist_en;
            test_we_q      <= bist_we;
            test_compare_q <= bist_compare;
            test_expect_q  <= bist_expect;
            test_clear_q   <= bist_clear;
        end
    end

    always @(posedge clk) begin
        test_addr_q <= bist_addr;
        test_data_q <= bist_data;
    end

    // macros
    wire [127:0] ref_rdata;
    wire [63:0]  even_rdata;
    wire [63:0]  odd_rdata;
    wire [63:0]  pyr_rdata;

    sram_256x128 u_ref (
        .clk               (clk),
        .functional_ce     (ref_ce_q),
        .functional_we     (ref_we_q),
        .functional_addr   (ref_addr_q),
        .functional_wdata  (ref_wdata_q),
        .test_ce           (test_en_q),
        .test_we           (test_we_q),
        .test_addr         (test_addr_q),
        .test_wdata        ({128{test_data_q}}),
        .functional_select (func_select),
        .test_select       (bist_select),
        .rdata             (ref_rdata)
    );

    sram_256x64 u_even (
        .clk               (clk),
        .functional_ce     (even_ce_q),
        .functional_we     (even_we_q),
        .functional_addr   (even_addr_q),
        .functional_wdata  (even_wdata_q),
        .test_ce           (test_en_q),
        .test_we           (test_we_q),
        .test_addr         (test_addr_q),
        .test_wdata        ({64{test_data_q}}),
        .functional_select (func_select),
        .test_select       (bist_select),
        .rdata             (even_rdata)
    );

    sram_256x64 u_odd (
        .clk               (clk),
        .functional_ce     (odd_ce_q),
        .functional_we     (odd_we_q),
        .functional_addr   (odd_addr_q),
        .functional_wdata  (odd_wdata_q),
        .test_ce           (test_en_q),
        .test_we           (test_we_q),
        .test_addr         (test_addr_q),
        .test_wdata        ({64{test_data_q}}),
        .functional_select (func_select),
        .test_select       (bist_select),
        .rdata             (odd_rdata)
    );

    sram_256x64 u_pyr (
        .clk               (clk),
        .functional_ce     (pyr_ce_q),
        .functional_we     (pyr_we_q),
        .functional_addr   (pyr_addr_q),
        .functional_wdata  (pyr_wdata_q),
        .test_ce           (test_en_q),
        .test_we           (test_we_q),
        .test_addr         (test_addr_q),
        .test_wdata        ({64{test_data_q}}),
        .functional_select (func_select),
        .test_select       (bist_select),
        .rdata             (pyr_rdata)
    );

    // read returns
    wire test_read = test_en_q & ~test_we_q & bist_select;

    reg ref_valid_q;
    reg even_valid_q;
    reg odd_valid_q;
    reg pyr_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            ref_valid_q  <= 1'b0;
            even_valid_q <= 1'b0;
            odd_valid_q  <= 1'b0;
            pyr_valid_q  <= 1'b0;
        end else begin
            ref_valid_q  <= (ref_ce_q  & ~ref_we_q  & func_select) | test_read;
            even_valid_q <= (even_ce_q & ~even_we_q & func_select) | test_read;
            odd_valid_q  <= (odd_ce_q  & ~odd_we_q  & func_select) | test_read;
            pyr_valid_q  <= (pyr_ce_q  & ~pyr_we_q  & func_select) | test_read;
        end
    end

    // read data registers
    wire ref_read_clk;
    wire even_read_clk;
    wire odd_read_clk;
    wire pyr_read_clk;

    clock_gate u_ref_read_gate  (.clk(clk), .enable(ref_valid_q),  .test_enable(scan_en), .gated_clk(ref_read_clk));
    clock_gate u_even_read_gate (.clk(clk), .enable(even_valid_q), .test_enable(scan_en), .gated_clk(even_read_clk));
    clock_gate u_odd_read_gate  (.clk(clk), .enable(odd_valid_q),  .test_enable(scan_en), .gated_clk(odd_read_clk));
    clock_gate u_pyr_read_gate  (.clk(clk), .enable(pyr_valid_q),  .test_enable(scan_en), .gated_clk(pyr_read_clk));

    always @(posedge ref_read_clk) begin
        ref_q <= ref_rdata;
    end

    always @(posedge even_read_clk) begin
        even_q <= even_rdata;
    end

    always @(posedge odd_read_clk) begin
        odd_q <= odd_rdata;
    end

    always @(posedge pyr_read_clk) begin
        pyr_q <= pyr_rdata;
    end

    // compare, aligned with the word in *_q
    reg compare_read_q;
    reg compare_word_q;
    reg expect_read_q;
    reg expect_word_q;

    always @(posedge clk) begin
        if (rst) begin
            compare_read_q <= 1'b0;
            compare_word_q <= 1'b0;
            expect_read_q  <= 1'b0;
            expect_word_q  <= 1'b0;
        end else begin
            compare_read_q <= test_compare_q;
            compare_word_q <= compare_read_q;
            expect_read_q  <= test_expect_q;
            expect_word_q  <= expect_read_q;
        end
    end

    wire ref_mismatch  = expect_word_q ? ~&ref_q  : |ref_q;
    wire even_mismatch = expect_word_q ? ~&even_q : |even_q;
    wire odd_mismatch  = expect_word_q ? ~&odd_q  : |odd_q;
    wire pyr_mismatch  = expect_word_q ? ~&pyr_q  : |pyr_q;

    // sticky fail flags, bit 0 reference to bit 3 pyramid
    always @(posedge clk) begin
        if (rst || test_clear_q) begin
            bist_fail <= 4'b0000;
        end else if (compare_word_q) begin
            bist_fail <= bist_fail | {pyr_mismatch, odd_mismatch, even_mismatch, ref_mismatch};
        end
    end

    // The selects are timed as a multicycle path of 8 cycles, so every macro
    // enable must stay low while a changed select may still be on its way.
    wire macro_enabled = ref_ce_q | even_ce_q | odd_ce_q | pyr_ce_q | test_en_q;

    always @(posedge clk) begin
        if (!rst && !$past(rst, 8)) begin
            assert (!(macro_enabled && ((func_select != $past(func_select, 1)) || ($past(func_select, 1) != $past(func_select, 2)) ||
                                        ($past(func_select, 2) != $past(func_select, 3)) || ($past(func_select, 3) != $past(func_select, 4)) ||
                                        ($past(func_select, 4) != $past(func_select, 5)) || ($past(func_select, 5) != $past(func_select, 6)) ||
                                        ($past(func_select, 6) != $past(func_select, 7)) || ($past(func_select, 7) != $past(func_select, 8)) ||
                                        (bist_select != $past(bist_select, 1)) || ($past(bist_select, 1) != $past(bist_select, 2)) ||
                                        ($past(bist_select, 2) != $past(bist_select, 3)) || ($past(bist_select, 3) != $past(bist_select, 4)) ||
                                        ($past(bist_select, 4) != $past(bist_select, 5)) || ($past(bist_select, 5) != $past(bist_select, 6)) ||
                                        ($past(bist_select, 6) != $past(bist_select, 7)) || ($past(bist_select, 7) != $past(bist_select, 8)))));
        end
    end

    // one functional port per macro and cycle
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(wr_ref_en && read_ref_en));
            assert (!(wr_even_en && read_even_en));
            assert (!(wr_odd_en && read_odd_en));
            assert (!(filter_en && build_en) && !(filter_en && read_pyr_en) && !(build_en && read_pyr_en));
        end
    end

endmodule
