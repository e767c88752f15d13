// Header key extraction from the first 64 bytes of each packet, with the header queue.
module sme_key_extract #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic             [3:0] clk,
  input  logic                   rst_n,
  input  logic        [15:0][5:0] key_offset,

  // ACCEPTED BEAT
  input  logic                   beat_valid,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic            [63:0] beat_data,
  input  logic             [7:0] beat_keep,
  input  logic             [1:0] beat_partition,

  // HEADER QUEUE
  input  logic                   header_pop,
  output logic                   header_valid,
  output logic           [127:0] header_key,
  output logic             [1:0] header_partition,
  output logic                   header_room,
  output logic                   header_idle
);

  // BEAT INDEX
  logic [3:0] beat_count_q;
  logic [3:0] beat_index;
  logic       in_header;

  assign beat_index = beat_first ? 4'd0 : beat_count_q;
  assign in_header = ~beat_index[3];

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      beat_count_q <= 4'd8;
    end else if (beat_valid && in_header) begin
      beat_count_q <= beat_index + 1'b1;
    end
  end

  // KEY BYTES
  logic [127:0] key_q;
  logic [127:0] key_next;

  for (genvar i = 0; i < 16; i++) begin : g_byte
    logic [7:0] taken;
    logic       hit;

    assign taken = beat_data[8 * key_offset[i][2:0] +: 8];
    assign hit = (key_offset[i][5:3] == beat_index[2:0]) & beat_keep[key_offset[i][2:0]];
    assign key_next[8 * i +: 8] = hit ? taken : (beat_first ? 8'd0 : key_q[8 * i +: 8]);
  end

  sme_wide_reg #(
    .WIDTH(128)
  ) u_key (
    .clk   (clk),
    .enable(beat_valid & in_header),
    .d     (key_next),
    .q     (key_q)
  );

  // HEADER PUSH
  // The header is queued one cycle after its eighth or last beat, from the key register.
  logic       push_q;
  logic [1:0] partition_q;
  logic       headers_full_unused;
  logic [2:0] headers_count_unused;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= beat_valid & in_header & (beat_last | (beat_index == 4'd7));
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (beat_valid && beat_first) begin
      partition_q <= beat_partition;
    end
  end

  sme_queue #(
    .WIDTH        (130),
    .DEPTH        (4),
    .CONTROL_PHASE(CONTROL_PHASE)
  ) u_headers (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (push_q),
    .push_data({partition_q, key_q}),
    .pop      (header_pop),
    .head     ({header_partition, header_key}),
    .valid    (header_valid),
    .full     (headers_full_unused),
    .count    (headers_count_unused)
  );

  // RESERVATIONS
  // A slot is reserved at the first beat, so the push above always finds room.
  logic [2:0] reserved_q;
  logic       reserve;
  logic       release_slot;

  assign reserve = beat_valid & beat_first;
  assign release_slot = header_pop & header_valid;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else if (reserve && !release_slot) begin
      reserved_q <= reserved_q + 1'b1;
    end else if (release_slot && !reserve) begin
      reserved_q <= reserved_q - 1'b1;
    end
  end

  assign header_room = reserved_q != 3'd4;
  assign header_idle = reserved_q == 3'd0;

endmodule
