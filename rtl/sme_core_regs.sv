// Core half of the configuration path: registers, key offsets, top tables and partition accesses.
module sme_core_regs #(
  parameter int N_GROUPS = 4,
  parameter int CONTROL_PHASE = 0,
  parameter int BUS_PHASE = 0
) (
  input  logic              [3:0] clk,
  input  logic                    rst_n,
  input  logic                    fabric_rst_n,
  input  logic                    partitions_ready,

  // HANDSHAKE FROM THE FABRIC DOMAIN
  input  logic                    request_toggle,
  input  logic             [16:0] request_address,
  input  logic                    request_write,
  input  logic             [31:0] request_wdata,
  output logic                    acknowledge_toggle,
  output logic             [31:0] response_rdata,
  output logic                    response_error,
  output logic                    core_ready,

  // REGISTERS
  output logic              [3:0] pause,
  input  logic              [3:0] holds_packet,
  input  logic                    header_idle,
  input  logic                    tree_busy,
  input  logic              [7:0] latency_max,
  output logic                    latency_clear,
  output logic        [15:0][5:0] key_offset,

  // NODE TABLE
  output logic                    node_request,
  output logic                    node_write,
  output logic             [10:0] node_address,
  output logic             [38:0] node_wdata,
  input  logic                    node_grant,
  input  logic                    node_rdata_valid,
  input  logic             [38:0] node_rdata,

  // RULE TABLE
  output logic                    table_request,
  output logic                    table_write,
  output logic              [7:0] table_address,
  output logic            [255:0] table_wdata,
  input  logic                    table_grant,
  input  logic                    table_rdata_valid,
  input  logic            [255:0] table_rdata,

  // PARTITION BUS
  output logic                    cfg_req,
  output logic                    cfg_write,
  output logic             [13:0] cfg_addr,
  output logic             [31:0] cfg_wdata,
  output logic              [3:0] cfg_sel,
  input  logic                    rsp_ack,
  input  logic             [31:0] rsp_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h534D, 8'h01, 4'h0, 4'(N_GROUPS)};

  // SYNCHRONISERS
  logic request_seen;
  logic fabric_ready_seen;

  sme_sync u_request_sync (
    .clk(clk[CONTROL_PHASE]),
    .d  (request_toggle),
    .q  (request_seen)
  );

  sme_sync u_fabric_reset_sync (
    .clk(clk[CONTROL_PHASE]),
    .d  (fabric_rst_n),
    .q  (fabric_ready_seen)
  );

  // READINESS
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= partitions_ready;
    end
  end

  // STATUS
  logic [3:0] paused_q;
  logic       quiet_q;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      paused_q <= '0;
      quiet_q <= 1'b0;
    end else begin
      paused_q <= pause & ~holds_packet;
      quiet_q <= (&(pause & ~holds_packet)) & header_idle & ~tree_busy;
    end
  end

  // PARTITION RESPONSE
  logic        rsp_ack_q;
  logic [31:0] rsp_rdata_q;

  always_ff @(posedge clk[BUS_PHASE]) begin
    if (!rst_n) begin
      rsp_ack_q <= 1'b0;
    end else begin
      rsp_ack_q <= rsp_ack;
    end
  end

  always_ff @(posedge clk[BUS_PHASE]) begin
    rsp_rdata_q <= rsp_rdata;
  end

  // DECODE
  logic [16:0] address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        is_register;
  logic        is_key;
  logic        is_rule;
  logic        is_node;
  logic        is_partition;
  logic [1:0]  partition;
  logic        group_offset_valid;
  logic        partition_offset_valid;
  logic        refused;

  assign is_register = address_q[16:2] == 15'd0;
  assign is_key = address_q[16:4] == 13'h1;
  assign is_rule = address_q[16:11] == 6'h2;
  assign is_node = address_q[16:12] == 5'h2;
  assign is_partition = (address_q[16:14] != 3'd0) & (address_q[16:14] <= 3'd4);
  assign partition = 2'(address_q[16:14] - 3'd1);
  assign group_offset_valid = (address_q[10:9] != 2'd3) & ((address_q[10:9] != 2'd2) | ((address_q[8:5] == 4'd0) & (address_q[4:3] != 2'd3)));
  assign partition_offset_valid = (address_q[13:11] == 3'd0) ? (address_q[10:8] == 3'd0) : ((address_q[13:11] <= 3'(N_GROUPS)) & group_offset_valid);

  always_comb begin
    refused = 1'b1;
    if (is_register) begin
      refused = write_q & ~address_q[0];
    end else if (is_key || is_rule || is_node) begin
      refused = write_q & ~quiet_q;
    end else if (is_partition) begin
      refused = ~partition_offset_valid | ~paused_q[partition];
    end
  end

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_READ,
    TABLE_DATA,
    TABLE_WRITE,
    PARTITION_WAIT,
    RESPOND
  } state_t;

  state_t       state_q;
  logic         rule_access_q;
  logic         error_q;
  logic [31:0]  rdata_q;
  logic         buffer_load;
  logic [255:0] buffer_next;
  logic [255:0] buffer_q;
  logic         acknowledge_q;
  logic [4:0]   reset_age_q;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (fabric_ready_seen && request_seen != acknowledge_q) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (refused || is_register || is_key) begin
            state_q <= RESPOND;
          end else if (is_partition) begin
            state_q <= PARTITION_WAIT;
          end else begin
            state_q <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          if (!fabric_ready_seen) begin
            state_q <= IDLE;
          end else if (rule_access_q ? table_grant : node_grant) begin
            state_q <= TABLE_DATA;
          end
        end
        TABLE_DATA: begin
          if (rule_access_q ? table_rdata_valid : node_rdata_valid) begin
            state_q <= write_q ? TABLE_WRITE : RESPOND;
          end
        end
        TABLE_WRITE: begin
          if (!fabric_ready_seen) begin
            state_q <= IDLE;
          end else if (rule_access_q ? table_grant : node_grant) begin
            state_q <= RESPOND;
          end
        end
        PARTITION_WAIT: begin
          if (rsp_ack_q) begin
            state_q <= RESPOND;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request capture
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (state_q == IDLE) begin
      address_q <= request_address;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (state_q == DECODE) begin
      rule_access_q <= is_rule;
    end
  end

  // Response
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (state_q == DECODE) begin
      error_q <= refused;
      case (1'b1)
        is_register: begin
          case (address_q[1:0])
            2'd0: rdata_q <= ID_VALUE;
            2'd1: rdata_q <= {28'd0, pause};
            2'd2: rdata_q <= {27'd0, quiet_q, paused_q};
            default: rdata_q <= {24'd0, latency_max};
          endcase
        end
        is_key: begin
          rdata_q <= {26'd0, key_offset[address_q[3:0]]};
        end
        default: begin
          rdata_q <= '0;
        end
      endcase
    end else if (state_q == TABLE_DATA && !write_q) begin
      if (rule_access_q) begin
        rdata_q <= table_rdata[32 * address_q[2:0] +: 32];
      end else begin
        rdata_q <= address_q[0] ? {25'd0, node_rdata[38:32]} : node_rdata[31:0];
      end
    end else if (state_q == PARTITION_WAIT) begin
      rdata_q <= rsp_rdata_q;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (state_q == RESPOND) begin
      response_rdata <= rdata_q;
      response_error <= error_q;
    end
  end

  // The acknowledge toggle is cleared only from the sixth edge of a core reset, after the
  // fabric half has seen the core not ready, so that it never reads the clear as an answer.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (rst_n) begin
      reset_age_q <= '0;
    end else begin
      reset_age_q <= {reset_age_q[3:0], 1'b1};
    end
  end

  // An access that saw a fabric reset ends with the toggle cleared, to match the fabric
  // half's own cleared request toggle.
  logic abandoned_q;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n || state_q == IDLE) begin
      abandoned_q <= 1'b0;
    end else if (!fabric_ready_seen) begin
      abandoned_q <= 1'b1;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      if (reset_age_q[4]) begin
        acknowledge_q <= 1'b0;
      end
    end else if (!fabric_ready_seen && state_q == IDLE) begin
      acknowledge_q <= 1'b0;
    end else if (state_q == RESPOND) begin
      acknowledge_q <= (abandoned_q | ~fabric_ready_seen) ? 1'b0 : ~acknowledge_q;
    end
  end

  assign acknowledge_toggle = acknowledge_q;

  // TOP REGISTERS
  logic decode_write;

  assign decode_write = (state_q == DECODE) & write_q & ~refused;
  assign latency_clear = decode_write & is_register & (address_q[1:0] == 2'd3);

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      pause <= '0;
    end else if (decode_write && is_register && address_q[1:0] == 2'd1) begin
      pause <= wdata_q[3:0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_key
    logic [5:0] offset_q;

    always_ff @(posedge clk[i % 4]) begin
      if (decode_write && is_key && address_q[3:0] == 4'(i)) begin
        offset_q <= wdata_q[5:0];
      end
    end

    assign key_offset[i] = offset_q;
  end

  // TABLE ACCESS
  // A word write reads the whole entry, replaces the word and writes the entry back.
  assign buffer_load = (state_q == TABLE_DATA) & write_q & (rule_access_q ? table_rdata_valid : node_rdata_valid);

  always_comb begin
    buffer_next = table_rdata;
    if (rule_access_q) begin
      for (int w = 0; w < 8; w++) begin
        if (address_q[2:0] == 3'(w)) begin
          buffer_next[32 * w +: 32] = wdata_q;
        end
      end
    end else begin
      buffer_next[38:0] = address_q[0] ? {wdata_q[6:0], node_rdata[31:0]} : {node_rdata[38:32], wdata_q};
    end
  end

  sme_wide_reg #(
    .WIDTH(256)
  ) u_buffer (
    .clk   (clk),
    .enable(buffer_load),
    .d     (buffer_next),
    .q     (buffer_q)
  );

  assign table_request = rule_access_q & ((state_q == TABLE_READ) | (state_q == TABLE_WRITE));
  assign table_write = state_q == TABLE_WRITE;
  assign table_address = address_q[10:3];
  assign table_wdata = buffer_q;
  assign node_request = ~rule_access_q & ((state_q == TABLE_READ) | (state_q == TABLE_WRITE));
  assign node_write = state_q == TABLE_WRITE;
  assign node_address = address_q[11:1];
  assign node_wdata = buffer_q[38:0];

  // PARTITION REQUEST
  always_ff @(posedge clk[BUS_PHASE]) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= (state_q == DECODE) & ~refused & is_partition;
    end
  end

  always_ff @(posedge clk[BUS_PHASE]) begin
    if (state_q == DECODE) begin
      cfg_write <= write_q;
      cfg_addr <= address_q[13:0];
      cfg_wdata <= wdata_q;
      cfg_sel <= 4'b0001 << partition;
    end
  end

endmodule
