// Test multiplexer on macro inputs: one AO22 per bit, the only test gate on these paths
module test_mux #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] functional,
    input  wire [WIDTH-1:0] test,
    input  wire             functional_select,
    input  wire             test_select,
    output wire [WIDTH-1:0] y
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            AO22x1_ASAP7_75t_L u_ao22 (
                .A1 (functional[bit_index]),
                .A2 (functional_select),
                .B1 (test[bit_index]),
                .B2 (test_select),
                .Y  (y[bit_index])
            );
        end
    endgenerate

endmodule
