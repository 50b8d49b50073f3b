// Register port

module csa_regport (
  input  logic            reg_clk,
  input  logic            csr_rst_n,
  input  logic            csr_req,
  input  logic            csr_write,
  input  logic [7:0]      csr_addr,
  input  logic [31:0]     csr_wdata,
  output logic            csr_ack,
  output logic [31:0]     csr_rdata,
  input  logic            clk_quarter,
  input  logic            rst_quarter_n,
  output logic [7:0]      cfg_port_enable,
  output logic            cfg_parity_en,
  output logic [6:0]      cfg_node_id,
  input  logic [7:0]      sts_link_up,
  input  logic            sts_rpl_tx_up,
  input  logic            sts_rpl_rx_up,
  input  logic [7:0][15:0] sts_parity_errors,
  input  logic [7:0][15:0] sts_retries
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_NODE    = 8'h08;
  localparam logic [7:0] ADDR_STATUS  = 8'h0C;
  localparam logic [7:0] ADDR_PORT0   = 8'h10;
  localparam logic [7:0] ADDR_SCRATCH = 8'h30;

  localparam logic [31:0] ID_VALUE = 32'hC5A00001;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } access_state_t;

  logic          host_req;
  logic          ack_synced;
  logic          host_write;
  logic [7:0]    host_addr;
  logic [31:0]   host_wdata;

  logic          req_synced;
  access_state_t access_state;
  logic          access_write;
  logic [7:0]    access_addr;
  logic [31:0]   access_wdata;
  logic          ack_level;
  logic [31:0]   rdata_hold;
  logic [31:0]   read_data;
  logic [31:0]   scratch;

  // Forward one request per access to quarter_clk
  // The request falls as soon as its acknowledge returns, and csr_ack is held here until
  // both the host and the quarter_clk side have dropped theirs. A core_rst_n pulse then
  // neither repeats an acknowledged access nor lowers csr_ack under a held request.
  always_ff @(posedge reg_clk) begin
    if (!csr_rst_n) begin
      host_req <= 1'b0;
      csr_ack <= 1'b0;
    end else if (host_req) begin
      if (ack_synced) begin
        host_req <= 1'b0;
        csr_ack <= 1'b1;
      end
    end else if (csr_ack) begin
      if (!csr_req && !ack_synced) begin
        csr_ack <= 1'b0;
      end
    end else if (csr_req && !ack_synced) begin
      host_req <= 1'b1;
    end
  end

  // Hold the command while the request is forwarded
  always_ff @(posedge reg_clk) begin
    if (!host_req) begin
      host_write <= csr_write;
      host_addr <= csr_addr;
      host_wdata <= csr_wdata;
    end
  end

  // Bring the request into quarter_clk
  csa_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk_quarter),
    .rst_n (rst_quarter_n),
    .d     (host_req),
    .q     (req_synced)
  );

  // Perform one access per request
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      access_state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (req_synced) begin
            access_state <= ACCESS;
          end
        end
        ACCESS: begin
          access_state <= ACKNOWLEDGE;
          ack_level <= 1'b1;
        end
        default: begin
          if (!req_synced) begin
            access_state <= IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held command
  always_ff @(posedge clk_quarter) begin
    if (access_state == IDLE && req_synced) begin
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  // Write the registers
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      cfg_port_enable <= 8'hFF;
      cfg_parity_en <= 1'b1;
      cfg_node_id <= 7'h10;
      scratch <= 32'h00000000;
    end else if (access_state == ACCESS && access_write) begin
      case (access_addr)
        ADDR_CTRL: begin
          cfg_port_enable <= access_wdata[7:0];
          cfg_parity_en <= access_wdata[8];
        end
        ADDR_NODE: begin
          cfg_node_id <= access_wdata[6:0];
        end
        ADDR_SCRATCH: begin
          scratch <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Select the read data
  always_comb begin
    read_data = 32'h00000000;
    case (access_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {23'h000000, cfg_parity_en, cfg_port_enable};
      ADDR_NODE: read_data = {25'h0000000, cfg_node_id};
      ADDR_STATUS: read_data = {22'h000000, sts_rpl_rx_up, sts_rpl_tx_up, sts_link_up};
      ADDR_SCRATCH: read_data = scratch;
      default: begin
        for (int port = 0; port < 8; port++) begin
          if (access_addr == ADDR_PORT0 + 8'(4 * port)) begin
            read_data = {sts_retries[port], sts_parity_errors[port]};
          end
        end
      end
    endcase
  end

  // Hold the read data for the reg_clk side
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
      rdata_hold <= 32'h00000000;
    end else if (access_state == ACCESS && !access_write) begin
      rdata_hold <= read_data;
    end
  end

  // Bring the acknowledge back into reg_clk
  csa_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (csr_rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // Capture the read data
  // csr_rdata follows the holding register while csr_ack is low and freezes when it rises.
  // The holding register changes only before its acknowledge, so csr_rdata may settle late
  // while csr_ack is low but is stable for every edge at which csr_ack is high.
  always_ff @(posedge reg_clk) begin
    if (!csr_rst_n) begin
      csr_rdata <= 32'h00000000;
    end else if (!csr_ack) begin
      csr_rdata <= rdata_hold;
    end
  end

endmodule
