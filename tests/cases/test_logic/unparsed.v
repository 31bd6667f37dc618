// Bad case for the netlist reader: behavioural code, which no gate-level netlist holds
module seam_aligner (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;

  always @(posedge clk)
    q <= d;
endmodule
