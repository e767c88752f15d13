// Stream ingress: skid buffer, record queues, the four packet buffers and their overflow store.
module sme_ingress #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic             [3:0] clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   partitions_ready,

  // STREAM
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic            [63:0] s_axis_tdata,
  input  logic             [7:0] s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic             [7:0] s_axis_tuser,

  // ADMISSION
  input  logic             [3:0] pause,
  input  logic                   header_room,

  // ACCEPTED BEAT
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic            [63:0] beat_data,
  output logic             [7:0] beat_keep,
  output logic             [1:0] beat_partition,

  // START RECORDS
  output logic             [3:0] start_valid,
  output logic        [3:0][7:0] start_context,
  output logic       [3:0][14:0] start_sequence,
  input  logic             [3:0] start_pop,

  // END RECORDS
  output logic             [3:0] end_valid,
  output logic        [3:0][6:0] end_pointer,
  output logic        [3:0][2:0] end_last_byte,
  input  logic             [3:0] end_pop,

  // FEEDERS
  input  logic             [3:0] first_pair_sent,

  // PACKET BUFFERS
  output logic        [3:0][7:0] write_pointer,
  input  logic        [3:0][7:0] read_pointer,
  input  logic             [3:0] read_enable,
  output logic       [3:0][63:0] read_data
);

  // SKID BUFFER
  // The entry under the write pointer is free whenever s_axis_tready is high,
  // and it loads in every such cycle. s_axis_tvalid then drives only the
  // pointers, the count and the ready register.
  logic        skid_push;
  logic        skid_pop;
  logic [80:0] skid_beat;
  logic [80:0] skid_head;
  logic        skid_write_q;
  logic        skid_read_q;
  logic [1:0]  skid_count_q;
  logic [1:0]  skid_count_next;
  logic        skid_valid;
  logic        ready_q;

  assign skid_beat = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign skid_push = s_axis_tvalid & ready_q;
  assign skid_valid = skid_count_q != 2'd0;
  assign skid_count_next = skid_count_q + 2'(skid_push) - 2'(skid_pop);

  for (genvar i = 0; i < 81; i++) begin : g_skid_bit
    logic [1:0] entry_q;

    always_ff @(posedge clk[i % 4]) begin
      if (ready_q) begin
        entry_q[skid_write_q] <= skid_beat[i];
      end
    end

    assign skid_head[i] = entry_q[skid_read_q];
  end

  // The ready register looks only at the buffer's own occupancy, never at this cycle's beat.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      skid_count_q <= skid_count_next;
      ready_q <= partitions_ready & (skid_count_next != 2'd2);
    end
  end

  assign s_axis_tready = ready_q;

  // HEAD BEAT
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic [7:0]  head_user;
  logic        inside_packet_q;
  logic [1:0]  packet_partition_q;
  logic        head_first;
  logic [1:0]  head_partition;

  assign head_data = skid_head[63:0];
  assign head_keep = skid_head[71:64];
  assign head_last = skid_head[72];
  assign head_user = skid_head[80:73];
  assign head_first = ~inside_packet_q;
  assign head_partition = head_first ? head_user[7:6] : packet_partition_q;

  // LAST BYTE OF THE LAST WORD
  logic [2:0] last_byte;

  always_comb begin
    last_byte = 3'd0;
    for (int b = 1; b < 8; b++) begin
      if (head_keep[b]) begin
        last_byte = 3'(b);
      end
    end
  end

  // BUFFER LEVELS
  logic [3:0] buffer_full;

  for (genvar k = 0; k < 4; k++) begin : g_level
    logic [7:0] used;

    assign used = write_pointer[k] - read_pointer[k];
    assign buffer_full[k] = used == 8'd128;
  end

  // OVERFLOW STORE
  // The owner is kept one-hot and reads zero while the store is empty.
  localparam int STORE_DEPTH = 24;

  logic        store_push;
  logic        store_pop;
  logic        store_load;
  logic        store_empty;
  logic        store_final;
  logic [3:0]  store_drain;
  logic [4:0]  store_write_q;
  logic [4:0]  store_read_q;
  logic [4:0]  store_count_q;
  logic        store_full_q;
  logic [3:0]  owner_q;
  logic        owner_last_q;
  logic [2:0]  owner_last_byte_q;
  logic [63:0] store_head;

  assign store_empty = owner_q == 4'd0;
  assign store_drain = owner_q & ~buffer_full;
  assign store_pop = store_drain != 4'd0;
  assign store_final = owner_last_q & (store_count_q == 5'd1);

  // The push comes late in the cycle, so the flags are computed from the old
  // count and the push only selects between them.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      store_write_q <= '0;
      store_read_q <= '0;
      store_count_q <= '0;
      store_full_q <= 1'b0;
      owner_q <= '0;
    end else begin
      if (store_push) begin
        store_write_q <= (store_write_q == 5'(STORE_DEPTH - 1)) ? 5'd0 : store_write_q + 1'b1;
      end
      if (store_pop) begin
        store_read_q <= (store_read_q == 5'(STORE_DEPTH - 1)) ? 5'd0 : store_read_q + 1'b1;
      end
      if (store_push && !store_pop) begin
        store_count_q <= store_count_q + 1'b1;
      end else if (store_pop && !store_push) begin
        store_count_q <= store_count_q - 1'b1;
      end
      if (store_push) begin
        store_full_q <= ~store_pop & (store_count_q == 5'(STORE_DEPTH - 1));
        owner_q <= 4'b0001 << head_partition;
      end else if (store_pop) begin
        store_full_q <= 1'b0;
        if (store_count_q == 5'd1) begin
          owner_q <= 4'd0;
        end
      end
    end
  end

  // Newest word of the owner
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (store_push) begin
      owner_last_q <= head_last;
      owner_last_byte_q <= last_byte;
    end
  end

  // The entry under the write pointer is free while the store has room, and it
  // takes the head beat in every such cycle. The push moves only the pointers,
  // which keeps skid_pop and the buffer levels off the 1,536 entry enables.
  assign store_load = ~store_full_q;

  for (genvar i = 0; i < 64; i++) begin : g_store_bit
    logic [STORE_DEPTH-1:0] entry_q;

    always_ff @(posedge clk[i % 4]) begin
      if (store_load) begin
        entry_q[store_write_q] <= head_data[i];
      end
    end

    assign store_head[i] = entry_q[store_read_q];
  end

  // ADMISSION
  // Only registers feed the terms of each partition, because the select by
  // the head beat's partition ends the longest path of the top.
  logic [3:0] start_full;
  logic [3:0] end_full;
  logic [3:0] packet_started;
  logic [3:0] direct;
  logic [3:0] partition_open;

  for (genvar k = 0; k < 4; k++) begin : g_open
    logic first_open;
    logic later_open;

    assign direct[k] = ~buffer_full[k] & ~owner_q[k];
    assign first_open = direct[k] & ~start_full[k] & ~end_full[k] & header_room & ~pause[k];
    assign later_open = direct[k] | (owner_q[k] & ~store_full_q) | (store_empty & packet_started[k]);
    assign partition_open[k] = head_first ? first_open : later_open;
  end

  assign skid_pop = skid_valid & partition_open[head_partition];
  assign store_push = skid_pop & ~direct[head_partition];

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      inside_packet_q <= 1'b0;
      packet_partition_q <= 2'd0;
    end else if (skid_pop) begin
      inside_packet_q <= ~head_last;
      packet_partition_q <= head_partition;
    end
  end

  assign beat_valid = skid_pop;
  assign beat_first = head_first;
  assign beat_last = head_last;
  assign beat_data = head_data;
  assign beat_keep = head_keep;
  assign beat_partition = head_partition;

  // SEQUENCE NUMBERS
  logic [14:0] sequence_q;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      sequence_q <= '0;
    end else if (skid_pop && head_first) begin
      sequence_q <= sequence_q + 1'b1;
    end
  end

  // PER PARTITION
  for (genvar k = 0; k < 4; k++) begin : g_partition
    logic        selected;
    logic        start_push;
    logic        from_stream;
    logic        write;
    logic [63:0] write_data;
    logic        end_push;
    logic [2:0]  end_byte;
    logic [7:0]  pointer_q;
    logic [3:0]  waiting_q;
    logic [9:0]  end_head;
    logic [3:0]  start_count_unused;
    logic [3:0]  end_count_unused;

    assign selected = skid_pop & (head_partition == 2'(k));
    assign start_push = selected & head_first;
    assign from_stream = selected & direct[k];
    assign write = from_stream | store_drain[k];
    assign write_data = owner_q[k] ? store_head : head_data;
    assign end_push = (from_stream & head_last) | (store_drain[k] & store_final);
    assign end_byte = owner_q[k] ? owner_last_byte_q : last_byte;

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (write) begin
        pointer_q <= pointer_q + 1'b1;
      end
    end

    assign write_pointer[k] = pointer_q;

    // Packets accepted and not yet started
    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        waiting_q <= '0;
      end else if (start_push && !first_pair_sent[k]) begin
        waiting_q <= waiting_q + 1'b1;
      end else if (first_pair_sent[k] && !start_push) begin
        waiting_q <= waiting_q - 1'b1;
      end
    end

    assign packet_started[k] = waiting_q == 4'd0;

    sme_queue #(
      .WIDTH        (23),
      .DEPTH        (8),
      .CONTROL_PHASE(k)
    ) u_start (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (start_push),
      .push_data({head_user, sequence_q}),
      .pop      (start_pop[k]),
      .head     ({start_context[k], start_sequence[k]}),
      .valid    (start_valid[k]),
      .full     (start_full[k]),
      .count    (start_count_unused)
    );

    sme_queue #(
      .WIDTH        (10),
      .DEPTH        (8),
      .CONTROL_PHASE(k)
    ) u_end (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (end_push),
      .push_data({pointer_q[6:0], end_byte}),
      .pop      (end_pop[k]),
      .head     (end_head),
      .valid    (end_valid[k]),
      .full     (end_full[k]),
      .count    (end_count_unused)
    );

    assign end_pointer[k] = end_head[9:3];
    assign end_last_byte[k] = end_head[2:0];

    sme_ram_128x64 u_buffer (
      .clk         (clk[k]),
      .test_mode   (test_mode),
      .write_enable(write),
      .write_addr  (pointer_q[6:0]),
      .write_data  (write_data),
      .read_enable (read_enable[k]),
      .read_addr   (read_pointer[k][6:0]),
      .read_data   (read_data[k])
    );
  end

endmodule
