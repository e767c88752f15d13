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
  logic        skid_push;
  logic        skid_pop;
  logic [80:0] skid_head;
  logic        skid_valid;
  logic        skid_full_unused;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        ready_q;

  assign skid_push = s_axis_tvalid & ready_q;

  sme_queue #(
    .WIDTH        (81),
    .DEPTH        (2),
    .CONTROL_PHASE(CONTROL_PHASE)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (skid_push),
    .push_data({s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .pop      (skid_pop),
    .head     (skid_head),
    .valid    (skid_valid),
    .full     (skid_full_unused),
    .count    (skid_count)
  );

  // The ready register looks only at the buffer's own occupancy, never at this cycle's beat.
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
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
