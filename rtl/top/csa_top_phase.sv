// Quarter phase in the half domain

module csa_top_phase (
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic rst_quarter_n,
  output logic late_half
);

  logic toggle;
  logic sample;

  // Toggle once per quarter cycle
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Sample the toggle on every half edge. The sample lags the toggle only in
  // the first half of a quarter cycle, so equality marks the second half,
  // whose closing edge is a quarter_clk edge.
  always_ff @(posedge clk_half) begin
    sample <= toggle;
  end

  assign late_half = sample == toggle;

endmodule
