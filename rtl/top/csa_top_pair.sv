// SRAM pair controller

module csa_top_pair #(
  parameter int DRAIN_DELAY = 0
) (
  input  logic         clk_half,
  input  logic         rst_half_n,

  // Port reset of the pair's partition, from a half_clk register at the notch
  input  logic         clear,

  // Partition writes and reads
  input  logic         wr0_valid,
  input  logic [5:0]   wr0_line,
  input  logic [255:0] wr0_data,
  input  logic         wr1_valid,
  input  logic [5:0]   wr1_line,
  input  logic [255:0] wr1_data,
  input  logic         rd_valid,
  input  logic [5:0]   rd_line,
  output logic         rd_done,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1,

  // Drain reads from the notch, and this pair's part of the chained read bus
  input  logic         drain_valid,
  input  logic [5:0]   drain_line,
  input  logic         drain_macro,
  output logic         drain_miss,
  output logic [255:0] drain_data,

  // Return writes from the replay receiver
  input  logic         return_valid,
  input  logic [5:0]   return_line,
  input  logic         return_macro,
  input  logic [255:0] return_data,
  output logic         return_done,

  // Hold on new inbound data transfers of the partition
  output logic         hold
);

  localparam int STAGES = DRAIN_DELAY > 0 ? DRAIN_DELAY : 1;

  logic                   cleared;
  logic [STAGES-1:0]      delay_valid;
  logic [STAGES-1:0][5:0] delay_line;
  logic [STAGES-1:0]      delay_macro;
  logic         drain_here;
  logic [5:0]   drain_word;
  logic         drain_half;
  logic [1:0]   read_count;
  logic [5:0]   read_head;
  logic [5:0]   read_next;
  logic [2:0]   read_age;
  logic         read_waiting;
  logic         read_aged;
  logic         read_go;
  logic         read_hold;
  logic         return_waited;
  logic         return_late;
  logic         return_waiting;
  logic         return_go0;
  logic         return_go1;
  logic         drain_go0;
  logic         drain_go1;
  logic         write_go0;
  logic         write_go1;
  logic         held0_valid;
  logic [5:0]   held0_line;
  logic [255:0] held0_data;
  logic         held1_valid;
  logic [5:0]   held1_line;
  logic [255:0] held1_data;
  logic [1:0]   drain_select;
  logic         ce0;
  logic         ce1;
  logic         we0;
  logic         we1;
  logic [5:0]   addr0;
  logic [5:0]   addr1;
  logic [255:0] wdata0;
  logic [255:0] wdata1;

  // Take the clear into a register beside the pair, so that the pair's own
  // registers do not reach back to the notch
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= clear;
    end
  end

  // Delay the drain read by this pair's place on the spine
  // Every pair then returns its data to the notch in the same half_clk cycle, so the
  // reads of all pairs share one chained bus without colliding.
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= STAGES'({delay_valid, drain_valid});
    end
  end

  always_ff @(posedge clk_half) begin
    delay_line <= (STAGES * 6)'({delay_line, drain_line});
    delay_macro <= STAGES'({delay_macro, drain_macro});
  end

  assign drain_here = DRAIN_DELAY == 0 ? drain_valid : delay_valid[STAGES-1];
  assign drain_word = DRAIN_DELAY == 0 ? drain_line : delay_line[STAGES-1];
  assign drain_half = DRAIN_DELAY == 0 ? drain_macro : delay_macro[STAGES-1];

  // Arbitrate each macro
  // A partition write that finds its macro taken is held for one cycle and then
  // goes first, so that a drain read never loses its fixed slot to a new write
  // and no write waits more than one cycle.
  assign read_waiting = read_count != 2'd0;
  assign read_aged = read_age == 3'd4;
  assign return_late = return_valid & return_waited;
  assign read_go = read_waiting & ~held0_valid & ~held1_valid & ~return_late
                 & (read_aged | ~(return_valid | drain_here | wr0_valid | wr1_valid));
  assign return_go0 = return_valid & ~return_macro & ~held0_valid & ~read_go;
  assign return_go1 = return_valid & return_macro & ~held1_valid & ~read_go;
  assign drain_go0 = drain_here & ~drain_half & ~held0_valid & ~read_go & ~return_go0;
  assign drain_go1 = drain_here & drain_half & ~held1_valid & ~read_go & ~return_go1;
  assign write_go0 = wr0_valid & ~held0_valid & ~read_go & ~return_go0 & ~drain_go0;
  assign write_go1 = wr1_valid & ~held1_valid & ~read_go & ~return_go1 & ~drain_go1;

  // Hold each turned-away partition write
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      held0_valid <= 1'b0;
      held1_valid <= 1'b0;
    end else begin
      held0_valid <= wr0_valid & ~write_go0;
      held1_valid <= wr1_valid & ~write_go1;
    end
  end

  // Load the held halves in every cycle, which needs no enable mux, because a
  // held write is always written in the cycle after it arrived
  always_ff @(posedge clk_half) begin
    held0_line <= wr0_line;
    held0_data <= wr0_data;
    held1_line <= wr1_line;
    held1_data <= wr1_data;
  end

  // Drive macro 0
  // The data select leaves out the new write's valid, which arrives late
  // from the partition. A cycle in which nothing is written ignores the data.
  assign ce0 = held0_valid | write_go0 | read_go | return_go0 | drain_go0;
  assign we0 = held0_valid | write_go0 | return_go0;
  assign wdata0 = held0_valid ? held0_data : (return_valid & ~return_macro) ? return_data : wr0_data;
  always_comb begin
    if (held0_valid) begin
      addr0 = held0_line;
    end else if (read_go) begin
      addr0 = read_head;
    end else if (return_go0) begin
      addr0 = return_line;
    end else if (drain_go0) begin
      addr0 = drain_word;
    end else begin
      addr0 = wr0_line;
    end
  end

  // Drive macro 1
  assign ce1 = held1_valid | write_go1 | read_go | return_go1 | drain_go1;
  assign we1 = held1_valid | write_go1 | return_go1;
  assign wdata1 = held1_valid ? held1_data : (return_valid & return_macro) ? return_data : wr1_data;
  always_comb begin
    if (held1_valid) begin
      addr1 = held1_line;
    end else if (read_go) begin
      addr1 = read_head;
    end else if (return_go1) begin
      addr1 = return_line;
    end else if (drain_go1) begin
      addr1 = drain_word;
    end else begin
      addr1 = wr1_line;
    end
  end

  csa_sram_64x256 u_sram0 (
    .clk   (clk_half),
    .ce    (ce0),
    .we    (we0),
    .addr  (addr0),
    .wdata (wdata0),
    .rdata (rd_data0)
  );

  csa_sram_64x256 u_sram1 (
    .clk   (clk_half),
    .ce    (ce1),
    .we    (we1),
    .addr  (addr1),
    .wdata (wdata1),
    .rdata (rd_data1)
  );

  // Queue partition reads in order
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      read_count <= 2'd0;
    end else begin
      read_count <= read_count + {1'b0, rd_valid} - {1'b0, read_go};
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_go && read_count == 2'd2) begin
      read_head <= read_next;
    end else if (rd_valid && (read_count == 2'd0 || (read_count == 2'd1 && read_go))) begin
      read_head <= rd_line;
    end
    if (rd_valid) begin
      read_next <= rd_line;
    end
  end

  // Age the oldest read
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      read_age <= 3'd0;
    end else if (read_go || !read_waiting) begin
      read_age <= 3'd0;
    end else if (!read_aged) begin
      read_age <= read_age + 3'd1;
    end
  end

  // Mark a return beat that was turned away until it is written
  assign return_waiting = return_valid ? ~(return_go0 | return_go1) : return_waited;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      return_waited <= 1'b0;
    end else begin
      return_waited <= return_waiting;
    end
  end

  // Hold the partition's new transfers while a read or a return beat waits
  // The hold starts when the read has waited 2 cycles, because it takes two
  // registers to reach the partition's logic, which then opens no transfer from
  // the cycle in which the read has waited 4.
  assign read_hold = read_waiting & ~read_go & (read_age >= 3'd2);

  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      hold <= 1'b0;
    end else begin
      hold <= read_hold | return_waiting;
    end
  end

  // Report what each macro did
  always_ff @(posedge clk_half) begin
    if (!rst_half_n || cleared) begin
      rd_done <= 1'b0;
      drain_select <= 2'b00;
      drain_miss <= 1'b0;
      return_done <= 1'b0;
    end else begin
      rd_done <= read_go;
      drain_select <= {drain_go1, drain_go0};
      drain_miss <= drain_here & ~drain_go0 & ~drain_go1;
      return_done <= return_go0 | return_go1;
    end
  end

  // Put the drained half on this pair's part of the chain
  assign drain_data = ({256{drain_select[0]}} & rd_data0) | ({256{drain_select[1]}} & rd_data1);

  // Check from the first reset on, since the state before it is random
`ifndef SYNTHESIS
  bit reset_seen;

  csa_reset_seen #(
    .EDGES(7)
  ) u_reset_seen (
    .clk  (clk_half),
    .rst_n(rst_half_n),
    .seen (reset_seen)
  );

  // Check that at most two reads are outstanding
  read_overflow: assert property (@(posedge clk_half) disable iff (!reset_seen || rst_half_n !== 1'b1)
    !(rd_valid && read_count == 2'd2 && !read_go));
`endif

endmodule
