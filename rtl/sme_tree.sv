// Decision-tree walker: two interleaved eight-level walks over the node table.
module sme_tree #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic             [3:0] clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // HEADERS
  input  logic                   header_valid,
  input  logic           [127:0] header_key,
  input  logic             [1:0] header_partition,
  output logic                   header_pop,

  // LEAF QUEUES
  input  logic             [3:0] leaf_pop,
  output logic             [3:0] leaf_valid,
  output logic        [3:0][7:0] leaf_index,

  // SOFTWARE ACCESS
  input  logic                   node_request,
  input  logic                   node_write,
  input  logic            [10:0] node_address,
  input  logic            [38:0] node_wdata,
  output logic                   node_grant,
  output logic                   node_rdata_valid,
  output logic            [38:0] node_rdata,

  output logic                   busy
);

  // SLOT PARITY
  // Walk 0 owns the SRAM in cycles with parity 0, walk 1 in cycles with parity 1.
  logic parity_q;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
    end else begin
      parity_q <= ~parity_q;
    end
  end

  // LEAF CREDITS
  logic [3:0] credit_open;

  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [3:0] reserved_q;
    logic       take;
    logic       give;

    assign take = header_pop & (header_partition == 2'(k));
    assign give = leaf_pop[k] & leaf_valid[k];

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        reserved_q <= '0;
      end else if (take && !give) begin
        reserved_q <= reserved_q + 1'b1;
      end else if (give && !take) begin
        reserved_q <= reserved_q - 1'b1;
      end
    end

    assign credit_open[k] = reserved_q != 4'd8;
  end

  // WALKS
  logic [38:0]      ram_rdata;
  logic [1:0]       active;
  logic [1:0][3:0]  level;
  logic [1:0][38:0] node;
  logic [1:0][10:0] next_address;
  logic [1:0]       finish;
  logic [1:0]       level_read;
  logic [1:0]       start;
  logic [1:0]       read_q;
  logic [1:0][1:0]  walk_partition;
  logic             software_slot;
  logic             software_read_q;

  for (genvar w = 0; w < 2; w++) begin : g_walk
    logic         own;
    logic [127:0] key;
    logic [7:0]   key_byte;
    logic [7:0]   masked;
    logic [7:0]   masked_q;
    logic         holds;
    logic         free;

    assign own = parity_q == 1'(w);

    // Node test
    // The key byte is selected and masked in the cycle the node returns from
    // the SRAM, so the cycle that presents the next address holds only the
    // compare and the child select.
    assign key_byte = key[8 * ram_rdata[37:34] +: 8];
    assign masked = key_byte & ram_rdata[31:24];
    assign holds = node[w][33] ? (masked_q >= node[w][23:16]) : (masked_q == node[w][23:16]);
    assign next_address[w] = holds ? node[w][10:0] + 1'b1 : node[w][10:0];

    // Schedule
    assign finish[w] = own & active[w] & (level[w] == 4'd8);
    assign level_read[w] = own & active[w] & ~level[w][3] & ~node[w][38];
    assign free = ~active[w] | finish[w];
    assign start[w] = own & free & header_valid & credit_open[header_partition] & ~node_request;

    always_ff @(posedge clk[CONTROL_PHASE]) begin
      if (!rst_n) begin
        active[w] <= 1'b0;
        level[w] <= '0;
        read_q[w] <= 1'b0;
      end else begin
        read_q[w] <= start[w] | level_read[w];
        if (start[w]) begin
          active[w] <= 1'b1;
          level[w] <= 4'd1;
        end else if (finish[w]) begin
          active[w] <= 1'b0;
        end else if (own && active[w]) begin
          level[w] <= level[w] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk[CONTROL_PHASE]) begin
      if (start[w]) begin
        walk_partition[w] <= header_partition;
      end
    end

    sme_wide_reg #(
      .WIDTH(128)
    ) u_key (
      .clk   (clk),
      .enable(start[w]),
      .d     (header_key),
      .q     (key)
    );

    sme_wide_reg #(
      .WIDTH(39)
    ) u_node (
      .clk   (clk),
      .enable(read_q[w]),
      .d     (ram_rdata),
      .q     (node[w])
    );

    sme_wide_reg #(
      .WIDTH(8)
    ) u_masked (
      .clk   (clk),
      .enable(read_q[w]),
      .d     (masked),
      .q     (masked_q)
    );
  end

  assign header_pop = |start;
  assign busy = |active;

  // SOFTWARE ACCESS
  // Software takes any cycle whose walk reads nothing, ahead of a new walk.
  assign software_slot = node_request & ~(parity_q ? level_read[1] : level_read[0]);
  assign node_grant = software_slot;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      software_read_q <= 1'b0;
    end else begin
      software_read_q <= software_slot & ~node_write;
    end
  end

  assign node_rdata_valid = software_read_q;
  assign node_rdata = ram_rdata;

  // NODE TABLE
  logic        ram_enable;
  logic        ram_write;
  logic [10:0] ram_address;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_address = 11'd0;
    if (level_read[0]) begin
      ram_address = next_address[0];
    end else if (level_read[1]) begin
      ram_address = next_address[1];
    end else if (software_slot) begin
      ram_write = node_write;
      ram_address = node_address;
    end else if (!(|start)) begin
      ram_enable = 1'b0;
    end
  end

  sme_ram_2048x39 u_nodes (
    .clk      (clk[CONTROL_PHASE]),
    .test_mode(test_mode),
    .ce       (ram_enable),
    .we       (ram_write),
    .addr     (ram_address),
    .wdata    (node_wdata),
    .rdata    (ram_rdata)
  );

  // LEAF RESULTS
  for (genvar k = 0; k < 4; k++) begin : g_leaf
    logic       push;
    logic [7:0] result;
    logic       leaves_full_unused;
    logic [3:0] leaves_count_unused;

    assign push = (finish[0] & (walk_partition[0] == 2'(k))) | (finish[1] & (walk_partition[1] == 2'(k)));
    assign result = finish[1] ? (node[1][38] ? node[1][7:0] : 8'd0) : (node[0][38] ? node[0][7:0] : 8'd0);

    sme_queue #(
      .WIDTH        (8),
      .DEPTH        (8),
      .CONTROL_PHASE(k)
    ) u_leaves (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (push),
      .push_data(result),
      .pop      (leaf_pop[k]),
      .head     (leaf_index[k]),
      .valid    (leaf_valid[k]),
      .full     (leaves_full_unused),
      .count    (leaves_count_unused)
    );
  end

endmodule
