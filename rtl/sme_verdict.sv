// Verdict path: hit capture, AND with the rule vector, encode, arbitration and output queue.
module sme_verdict #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic              [3:0] clk,
  input  logic                    rst_n,

  // HIT BUS
  input  logic              [3:0] hit_valid,
  input  logic       [3:0][255:0] hit_vector,

  // RULE REGISTERS
  input  logic       [3:0][255:0] rule_vector,
  input  logic         [3:0][7:0] rule_context,
  input  logic        [3:0][14:0] rule_sequence,
  input  logic         [3:0][7:0] rule_age,
  output logic              [3:0] rule_release,
  output logic              [3:0] hits_taken,

  // VERDICTS
  output logic                    verdict_valid,
  input  logic                    verdict_ready,
  output logic             [31:0] verdict_data,

  // LATENCY
  input  logic                    latency_clear,
  output logic              [7:0] latency_max
);

  function automatic logic [7:0] older(input logic [7:0] age);
    older = (age == 8'hFF) ? age : age + 1'b1;
  endfunction

  // PER PARTITION
  logic [3:0]       encode_valid;
  logic [3:0][31:0] encode_data;
  logic [3:0][7:0]  encode_age;
  logic [3:0]       encode_take;

  for (genvar k = 0; k < 4; k++) begin : g_partition
    // Capture
    logic         capture_valid_q;
    logic [255:0] capture_vector;
    logic         and_move;

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        capture_valid_q <= 1'b0;
      end else if (hit_valid[k]) begin
        capture_valid_q <= 1'b1;
      end else if (and_move) begin
        capture_valid_q <= 1'b0;
      end
    end

    // The capture register follows the bus while it is empty, so its enable
    // comes from a local flop and not from the late valid at the west pins.
    // The hit credit keeps it empty whenever a valid arrives.
    sme_wide_reg #(
      .WIDTH(256)
    ) u_capture (
      .clk   (clk),
      .enable(~capture_valid_q),
      .d     (hit_vector[k]),
      .q     (capture_vector)
    );

    // The bench switches this on once the reset has reached the verdict stage.
    capture_free: assert property (
      @(posedge clk[k]) disable iff (!rst_n)
      hit_valid[k] |-> !capture_valid_q
    );

    logic taken_q;

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        taken_q <= 1'b0;
      end else begin
        taken_q <= hit_valid[k];
      end
    end

    assign hits_taken[k] = taken_q;

    // AND, kept as sixteen segment flags and the lowest set bit of each segment
    logic [255:0]     matched;
    logic [15:0]      segment_any;
    logic [15:0][3:0] segment_low;
    logic [79:0]      and_q;
    logic             and_valid_q;
    logic [7:0]       and_context_q;
    logic [14:0]      and_sequence_q;
    logic [7:0]       and_age_q;
    logic             encode_move;

    assign matched = capture_vector & rule_vector[k];

    for (genvar s = 0; s < 16; s++) begin : g_segment
      always_comb begin
        segment_low[s] = 4'd0;
        for (int b = 15; b >= 0; b--) begin
          if (matched[16 * s + b]) begin
            segment_low[s] = 4'(b);
          end
        end
      end

      assign segment_any[s] = |matched[16 * s +: 16];
    end

    assign and_move = capture_valid_q & (~and_valid_q | encode_move);
    assign rule_release[k] = and_move;

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        and_valid_q <= 1'b0;
      end else if (and_move) begin
        and_valid_q <= 1'b1;
      end else if (encode_move) begin
        and_valid_q <= 1'b0;
      end
    end

    sme_wide_reg #(
      .WIDTH(80)
    ) u_and (
      .clk   (clk),
      .enable(and_move),
      .d     ({segment_low, segment_any}),
      .q     (and_q)
    );

    always_ff @(posedge clk[k]) begin
      if (and_move) begin
        and_context_q <= rule_context[k];
        and_sequence_q <= rule_sequence[k];
        and_age_q <= older(rule_age[k]);
      end else begin
        and_age_q <= older(and_age_q);
      end
    end

    // Encode
    logic [15:0]      held_any;
    logic [15:0][3:0] held_low;
    logic [3:0]       first_segment;
    logic             encode_valid_q;
    logic             match_q;
    logic [7:0]       rule_q;
    logic [7:0]       encode_context_q;
    logic [14:0]      encode_sequence_q;
    logic [7:0]       encode_age_q;

    assign held_any = and_q[15:0];
    assign held_low = and_q[79:16];

    always_comb begin
      first_segment = 4'd0;
      for (int s = 15; s >= 0; s--) begin
        if (held_any[s]) begin
          first_segment = 4'(s);
        end
      end
    end

    assign encode_move = and_valid_q & (~encode_valid_q | encode_take[k]);

    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        encode_valid_q <= 1'b0;
      end else if (encode_move) begin
        encode_valid_q <= 1'b1;
      end else if (encode_take[k]) begin
        encode_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk[k]) begin
      if (encode_move) begin
        match_q <= |held_any;
        rule_q <= {first_segment, held_low[first_segment]};
        encode_context_q <= and_context_q;
        encode_sequence_q <= and_sequence_q;
        encode_age_q <= older(and_age_q);
      end else begin
        encode_age_q <= older(encode_age_q);
      end
    end

    assign encode_valid[k] = encode_valid_q;
    assign encode_data[k] = {match_q, rule_q, encode_context_q, encode_sequence_q};
    assign encode_age[k] = encode_age_q;
  end

  // ARBITER
  logic [1:0] last_grant_q;
  logic [1:0] grant;
  logic       grant_valid;
  logic       queue_room;

  always_comb begin
    grant = last_grant_q;
    grant_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (encode_valid[2'(last_grant_q + offset)]) begin
        grant = 2'(last_grant_q + offset);
        grant_valid = 1'b1;
      end
    end
  end

  assign encode_take = {4{grant_valid & queue_room}} & (4'b0001 << grant);

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      last_grant_q <= 2'd3;
    end else if (grant_valid && queue_room) begin
      last_grant_q <= grant;
    end
  end

  // OUTPUT QUEUE
  // The head is the verdict register itself, the second entry a skid entry behind it.
  logic        head_valid_q;
  logic [31:0] head_data_q;
  logic        second_valid_q;
  logic [31:0] second_data_q;
  logic [7:0]  second_age_q;
  logic        push;
  logic        head_leaves;
  logic        head_load;
  logic [31:0] head_load_data;
  logic [7:0]  head_load_age;

  assign queue_room = ~second_valid_q;
  assign push = grant_valid & queue_room;
  assign head_leaves = head_valid_q & verdict_ready;
  assign head_load = (~head_valid_q | head_leaves) & (second_valid_q | push);
  assign head_load_data = second_valid_q ? second_data_q : encode_data[grant];
  assign head_load_age = second_valid_q ? second_age_q : encode_age[grant];

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (head_leaves) begin
        head_valid_q <= 1'b0;
      end
      if (push && !(head_load && !second_valid_q)) begin
        second_valid_q <= 1'b1;
      end else if (head_load) begin
        second_valid_q <= 1'b0;
      end
    end
  end

  sme_wide_reg #(
    .WIDTH(32)
  ) u_head (
    .clk   (clk),
    .enable(head_load),
    .d     (head_load_data),
    .q     (head_data_q)
  );

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (push && !(head_load && !second_valid_q)) begin
      second_data_q <= encode_data[grant];
      second_age_q <= older(encode_age[grant]);
    end else begin
      second_age_q <= older(second_age_q);
    end
  end

  assign verdict_valid = head_valid_q;
  assign verdict_data = head_data_q;

  // LATENCY MAXIMUM
  logic       sample_valid_q;
  logic [7:0] sample_q;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      latency_max <= 8'd0;
    end else begin
      sample_valid_q <= head_load;
      if (latency_clear) begin
        latency_max <= 8'd0;
      end else if (sample_valid_q && sample_q > latency_max) begin
        latency_max <= sample_q;
      end
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    sample_q <= head_load_age;
  end

endmodule
