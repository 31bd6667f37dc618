// Reset pin to synchronous active-high reset of one clock domain.
// In scan test the tester drives the internal reset straight from the pin.
module reset_synchronizer (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= ~reset_n;
        stage2_q <= stage1_q;
    end

    assign reset = test_mode ? ~reset_n : stage2_q;

endmodule
