// Clock multiplexer

module csa_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Select changes only with the clocks stopped, in test setup
  assign clk_out = sel ? clk1 : clk0;

endmodule
