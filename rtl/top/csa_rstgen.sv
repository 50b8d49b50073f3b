// Domain reset generation

module csa_rstgen (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic core_rst_n,
  output logic rst_core_n,
  output logic rst_half_n,
  output logic rst_quarter_n
);

  logic       quarter_stage;
  logic       half_stage;
  logic [2:0] core_stage;

  // Release the quarter domain first
  // Every output also takes core_rst_n itself, so that each domain enters reset at the
  // first of its own edges that samples it.
  always_ff @(posedge clk_quarter) begin
    quarter_stage <= core_rst_n;
    rst_quarter_n <= core_rst_n && quarter_stage;
  end

  // Release the half domain one quarter_clk cycle later
  // half_stage takes the release at the half_clk edge in the middle of a quarter_clk
  // cycle, so rst_half_n rises at the next quarter_clk edge.
  always_ff @(posedge clk_half) begin
    half_stage <= rst_quarter_n;
    rst_half_n <= core_rst_n && half_stage;
  end

  // Release the core domain one quarter_clk cycle after that
  // Four core_clk stages from a release on a quarter_clk edge end on the next one, which
  // the partitions take as their phase reference.
  always_ff @(posedge clk_core) begin
    core_stage <= {core_stage[1:0], rst_half_n};
    rst_core_n <= core_rst_n && core_stage[2];
  end

endmodule
