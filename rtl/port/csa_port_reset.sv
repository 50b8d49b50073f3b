// Port reset pipelines and clock phase

module csa_port_reset (
  input  logic       core_clk,
  input  logic       half_clk,
  input  logic       quarter_clk,
  input  logic       core_rst_n,
  input  logic       half_rst_n,
  input  logic       quarter_rst_n,
  output logic       core_run,
  output logic       half_run,
  output logic       quarter_run,
  output logic [1:0] phase,
  output logic       half_edge
);

  // Phase of the first core cycle after the local core reset pipeline opens.
  // The top releases core_rst_n at a quarter_clk edge, and the two stages
  // below delay it by two core cycles, so that cycle is phase 2.
  localparam logic [1:0] RELEASE_PHASE = 2'd2;

  logic [1:0] core_stages;
  logic [1:0] half_stages;
  logic [1:0] quarter_stages;
  logic       half_toggle;
  logic       core_toggle;

  // Pipeline each domain reset twice in its own clock
  always_ff @(posedge core_clk) begin
    core_stages <= {core_stages[0], core_rst_n};
  end

  always_ff @(posedge half_clk) begin
    half_stages <= {half_stages[0], half_rst_n};
  end

  always_ff @(posedge quarter_clk) begin
    quarter_stages <= {quarter_stages[0], quarter_rst_n};
  end

  assign half_run = half_stages[1];
  assign quarter_run = quarter_stages[1];

  // Count core cycles within the quarter_clk period
  always_ff @(posedge core_clk) begin
    if (!core_stages[1]) begin
      phase <= RELEASE_PHASE;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Mark the core cycle right after a half_clk edge
  // The divided clocks stop for a few cycles at the start of a reset while core_clk
  // runs on. The phase counter alone would then take the last message of a stopped
  // half_clk capture register a second time, so that message is taken only in the
  // core cycle after a real half_clk edge.
  always_ff @(posedge half_clk) begin
    if (!half_stages[1]) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    core_toggle <= half_toggle;
  end

  assign half_edge = half_toggle ^ core_toggle;

  // Hold the core logic in reset while any domain of the port is in reset
  always_ff @(posedge core_clk) begin
    core_run <= core_stages[1] & half_stages[1] & quarter_stages[1];
  end

endmodule
