// Cut-through feeder: sends one partition's packets two bytes a cycle on its slot.
module sme_feeder #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic [3:0]  clk,
  input  logic        rst_n,
  input  logic        pause,

  // RECORDS
  input  logic        start_valid,
  input  logic [7:0]  start_context,
  input  logic [14:0] start_sequence,
  output logic        start_pop,
  input  logic        end_valid,
  input  logic [6:0]  end_pointer,
  input  logic [2:0]  end_last_byte,
  output logic        end_pop,

  // PACKET BUFFER
  input  logic [7:0]  write_pointer,
  output logic [7:0]  read_pointer,
  output logic        read_enable,
  input  logic [63:0] read_data,

  // RULE REGISTER
  input  logic        rule_loaded,
  output logic        launch,
  output logic [7:0]  launch_context,
  output logic [14:0] launch_sequence,
  input  logic        hits_taken,
  output logic        inside_packet,
  output logic        holds_packet,
  output logic        first_pair_sent,

  // SLOT
  output logic        slot_valid,
  output logic        slot_first,
  output logic        slot_last,
  output logic        slot_lane1,
  output logic [15:0] slot_data,
  output logic [5:0]  slot_flow
);

  // WORD READS
  // A word is read once the next word is in the buffer or the end record is there,
  // so that its tags already say whether it is the last.
  logic [7:0]  pointer_q;
  logic [7:0]  stored;
  logic        word_ready;
  logic        word_last;
  logic        reading_packet_q;
  logic        pending_q;
  logic [1:0]  words_held;
  logic        word_pop;
  logic        room;
  logic        issue;

  assign stored = write_pointer - pointer_q;
  assign word_ready = (stored != 8'd0) & ((stored != 8'd1) | end_valid);
  assign word_last = end_valid & (end_pointer == pointer_q[6:0]);
  assign room = (2'(pending_q) + words_held - 2'(word_pop)) < 2'd2;
  assign issue = word_ready & room & (reading_packet_q | start_valid);

  assign read_pointer = pointer_q;
  assign read_enable = issue;
  assign start_pop = issue & ~reading_packet_q;
  assign end_pop = issue & word_last;

  // Tags of the word being read
  logic [7:0]  context_q;
  logic [14:0] sequence_q;
  logic        tag_first_q;
  logic        tag_last_q;
  logic [2:0]  tag_last_byte_q;
  logic [7:0]  tag_context;
  logic [14:0] tag_sequence;

  assign tag_context = reading_packet_q ? context_q : start_context;
  assign tag_sequence = reading_packet_q ? sequence_q : start_sequence;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      pointer_q <= '0;
      reading_packet_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      pending_q <= issue;
      if (issue) begin
        pointer_q <= pointer_q + 1'b1;
        reading_packet_q <= ~word_last;
      end
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (issue) begin
      context_q <= tag_context;
      sequence_q <= tag_sequence;
      tag_first_q <= ~reading_packet_q;
      tag_last_q <= word_last;
      tag_last_byte_q <= end_last_byte;
    end
  end

  // WORD QUEUE
  logic [63:0] word_data;
  logic        word_first;
  logic        word_is_last;
  logic [2:0]  word_last_byte;
  logic [7:0]  word_context;
  logic [14:0] word_sequence;
  logic        word_valid;
  logic        words_full_unused;

  sme_queue #(
    .WIDTH        (92),
    .DEPTH        (2),
    .CONTROL_PHASE(CONTROL_PHASE)
  ) u_words (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (pending_q),
    .push_data({sequence_q, context_q, tag_last_byte_q, tag_last_q, tag_first_q, read_data}),
    .pop      (word_pop),
    .head     ({word_sequence, word_context, word_last_byte, word_is_last, word_first, word_data}),
    .valid    (word_valid),
    .full     (words_full_unused),
    .count    (words_held)
  );

  // PAIRS
  logic [1:0] pair_q;
  logic [1:0] final_pair;
  logic       pair_first;
  logic       pair_last;
  logic       pair_lane1;
  logic [1:0] gap_q;
  logic       send;

  assign final_pair = word_is_last ? word_last_byte[2:1] : 2'd3;
  assign pair_first = word_first & (pair_q == 2'd0);
  assign pair_last = word_is_last & (pair_q == final_pair);
  assign pair_lane1 = ~pair_last | word_last_byte[0];
  assign send = word_valid & (~pair_first | (~pause & (gap_q == 2'd3))) & (~pair_last | rule_loaded);
  assign word_pop = send & (pair_q == final_pair);

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      pair_q <= 2'd0;
      gap_q <= 2'd3;
    end else begin
      if (send) begin
        pair_q <= word_pop ? 2'd0 : pair_q + 1'b1;
      end
      if (send && pair_first) begin
        gap_q <= 2'd0;
      end else if (gap_q != 2'd3) begin
        gap_q <= gap_q + 1'b1;
      end
    end
  end

  // SLOT REGISTER
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= send;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (send) begin
      slot_first <= pair_first;
      slot_last <= pair_last;
      slot_lane1 <= pair_lane1;
      slot_flow <= word_context[5:0];
    end
  end

  sme_wide_reg #(
    .WIDTH(16)
  ) u_slot_data (
    .clk   (clk),
    .enable(send),
    .d     (word_data[16 * pair_q +: 16]),
    .q     (slot_data)
  );

  // PACKET STATE
  logic       inside_q;
  logic [1:0] started_q;

  assign launch = send & pair_last;
  assign launch_context = word_context;
  assign launch_sequence = word_sequence;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      inside_q <= 1'b0;
      started_q <= '0;
    end else begin
      if (send && pair_first && !pair_last) begin
        inside_q <= 1'b1;
      end else if (launch) begin
        inside_q <= 1'b0;
      end
      if (send && pair_first && !hits_taken) begin
        started_q <= started_q + 1'b1;
      end else if (hits_taken && !(send && pair_first)) begin
        started_q <= started_q - 1'b1;
      end
    end
  end

  assign inside_packet = inside_q;
  assign holds_packet = (started_q != 2'd0) | (send & pair_first);
  assign first_pair_sent = slot_valid & slot_first;

endmodule
