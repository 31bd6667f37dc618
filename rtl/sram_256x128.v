// Reference bank macro behind its test multiplexer
module sram_256x128 (
    input  wire         clk,
    input  wire         functional_ce,
    input  wire         functional_we,
    input  wire [7:0]   functional_addr,
    input  wire [127:0] functional_wdata,
    input  wire         test_ce,
    input  wire         test_we,
    input  wire [7:0]   test_addr,
    input  wire [127:0] test_wdata,
    input  wire         functional_select,
    input  wire         test_select,
    output wire [127:0] rdata
);

    wire         macro_ce;
    wire         macro_we;
    wire [7:0]   macro_addr;
    wire [127:0] macro_wdata;

    test_mux #(
        .WIDTH (138)
    ) u_test_mux (
        .functional        ({functional_ce, functional_we, functional_addr, functional_wdata}),
        .test              ({test_ce, test_we, test_addr, test_wdata}),
        .functional_select (functional_select),
        .test_select       (test_select),
        .y                 ({macro_ce, macro_we, macro_addr, macro_wdata})
    );

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

endmodule
