// Header holding registers of one port

module csa_top_hdrbus (
  input  logic         clk_half,
  input  logic         rst_half_n,
  input  logic         clk_quarter,
  input  logic         rst_quarter_n,

  // Partition side
  input  logic         hdr_valid,
  input  logic [118:0] hdr,
  output logic         hdr_credit,

  // Header bus side
  input  logic         take,
  output logic         waiting,
  output logic [118:0] head
);

  logic [118:0] slot0;
  logic [118:0] slot1;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   read_seen;
  logic [1:0]   held;

  // Capture headers from the spine
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      write_ptr <= 2'd0;
    end else if (hdr_valid) begin
      write_ptr <= write_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (hdr_valid && !write_ptr[0]) begin
      slot0 <= hdr;
    end
    if (hdr_valid && write_ptr[0]) begin
      slot1 <= hdr;
    end
  end

  // Offer the oldest header to the bus
  assign held = write_ptr - read_ptr;
  assign waiting = held > {1'b0, take};
  assign head = read_ptr[0] ? slot1 : slot0;

  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      read_ptr <= 2'd0;
    end else if (take) begin
      read_ptr <= read_ptr + 2'd1;
    end
  end

  // Return one credit per freed slot. The read pointer moves at most once per
  // quarter cycle, so each move gives exactly one half_clk pulse.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_seen <= 2'd0;
      hdr_credit <= 1'b0;
    end else begin
      read_seen <= read_ptr;
      hdr_credit <= read_ptr != read_seen;
    end
  end

  // Check that the partition never sends into full slots
  slot_overflow: assert property (@(posedge clk_half) disable iff (!rst_half_n)
    !(hdr_valid && held == 2'd2));

endmodule
