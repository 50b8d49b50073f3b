// Clock multiplexer

module csa_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Kit cells, so that synthesis keeps one known cell on each clock path
  // and the constraints can name its output. The select changes only with
  // the clocks stopped, in test setup.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel),
    .Y (clk_out)
  );

endmodule
