// Stream ingress: skid buffer, record queues and the four packet buffers.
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

  // ADMISSION
  logic [3:0] buffer_full;
  logic [3:0] start_full;
  logic [3:0] end_full;
  logic [3:0] partition_open;

  for (genvar k = 0; k < 4; k++) begin : g_open
    logic [7:0] used;

    assign used = write_pointer[k] - read_pointer[k];
    assign buffer_full[k] = used == 8'd128;
    assign partition_open[k] = ~buffer_full[k] & (~head_first | (~start_full[k] & ~end_full[k] & header_room & ~pause[k]));
  end

  assign skid_pop = skid_valid & partition_open[head_partition];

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

  // PER PARTITION
  for (genvar k = 0; k < 4; k++) begin : g_partition
    logic       selected;
    logic       write;
    logic [7:0] pointer_q;
    logic [9:0] end_head;
    logic [3:0] start_count_unused;
    logic [3:0] end_count_unused;

    assign selected = skid_pop & (head_partition == 2'(k));
    assign write = selected;

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (write) begin
        pointer_q <= pointer_q + 1'b1;
      end
    end

    assign write_pointer[k] = pointer_q;

    sme_queue #(
      .WIDTH        (23),
      .DEPTH        (8),
      .CONTROL_PHASE(k)
    ) u_start (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (selected & head_first),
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
      .push     (selected & head_last),
      .push_data({pointer_q[6:0], last_byte}),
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
      .write_data  (head_data),
      .read_enable (read_enable[k]),
      .read_addr   (read_pointer[k][6:0]),
      .read_data   (read_data[k])
    );
  end

endmodule
