// Clock buffer

module csa_clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
