// Miter of the RTL feeder and a mutant of it, driven by the same inputs.
module feeder_miter #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pause,
  input  logic        start_valid,
  input  logic [7:0]  start_context,
  input  logic [14:0] start_sequence,
  input  logic        end_valid,
  input  logic [6:0]  end_pointer,
  input  logic [2:0]  end_last_byte,
  input  logic [7:0]  write_pointer,
  input  logic [63:0] read_data,
  input  logic        rule_loaded,
  input  logic        hits_taken
);

  logic [3:0] clocks;

  assign clocks = {4{clk}};

  // OUTPUTS OF BOTH COPIES
  logic        rtl_start_pop;
  logic        mutant_start_pop;
  logic        rtl_end_pop;
  logic        mutant_end_pop;
  logic [7:0]  rtl_read_pointer;
  logic [7:0]  mutant_read_pointer;
  logic        rtl_read_enable;
  logic        mutant_read_enable;
  logic        rtl_launch;
  logic        mutant_launch;
  logic [7:0]  rtl_launch_context;
  logic [7:0]  mutant_launch_context;
  logic [14:0] rtl_launch_sequence;
  logic [14:0] mutant_launch_sequence;
  logic        rtl_inside_packet;
  logic        mutant_inside_packet;
  logic        rtl_holds_packet;
  logic        mutant_holds_packet;
  logic        rtl_first_pair_sent;
  logic        mutant_first_pair_sent;
  logic        rtl_slot_valid;
  logic        mutant_slot_valid;
  logic        rtl_slot_first;
  logic        mutant_slot_first;
  logic        rtl_slot_last;
  logic        mutant_slot_last;
  logic        rtl_slot_lane1;
  logic        mutant_slot_lane1;
  logic [15:0] rtl_slot_data;
  logic [15:0] mutant_slot_data;
  logic [5:0]  rtl_slot_flow;
  logic [5:0]  mutant_slot_flow;

  sme_feeder #(
    .CONTROL_PHASE(CONTROL_PHASE)
  ) rtl (
    .clk            (clocks),
    .rst_n          (rst_n),
    .pause          (pause),
    .start_valid    (start_valid),
    .start_context  (start_context),
    .start_sequence (start_sequence),
    .end_valid      (end_valid),
    .end_pointer    (end_pointer),
    .end_last_byte  (end_last_byte),
    .write_pointer  (write_pointer),
    .read_data      (read_data),
    .rule_loaded    (rule_loaded),
    .hits_taken     (hits_taken),
    .start_pop      (rtl_start_pop),
    .end_pop        (rtl_end_pop),
    .read_pointer   (rtl_read_pointer),
    .read_enable    (rtl_read_enable),
    .launch         (rtl_launch),
    .launch_context (rtl_launch_context),
    .launch_sequence(rtl_launch_sequence),
    .inside_packet  (rtl_inside_packet),
    .holds_packet   (rtl_holds_packet),
    .first_pair_sent(rtl_first_pair_sent),
    .slot_valid     (rtl_slot_valid),
    .slot_first     (rtl_slot_first),
    .slot_last      (rtl_slot_last),
    .slot_lane1     (rtl_slot_lane1),
    .slot_data      (rtl_slot_data),
    .slot_flow      (rtl_slot_flow)
  );

  sme_feeder_mutant #(
    .CONTROL_PHASE(CONTROL_PHASE)
  ) mutant (
    .clk            (clocks),
    .rst_n          (rst_n),
    .pause          (pause),
    .start_valid    (start_valid),
    .start_context  (start_context),
    .start_sequence (start_sequence),
    .end_valid      (end_valid),
    .end_pointer    (end_pointer),
    .end_last_byte  (end_last_byte),
    .write_pointer  (write_pointer),
    .read_data      (read_data),
    .rule_loaded    (rule_loaded),
    .hits_taken     (hits_taken),
    .start_pop      (mutant_start_pop),
    .end_pop        (mutant_end_pop),
    .read_pointer   (mutant_read_pointer),
    .read_enable    (mutant_read_enable),
    .launch         (mutant_launch),
    .launch_context (mutant_launch_context),
    .launch_sequence(mutant_launch_sequence),
    .inside_packet  (mutant_inside_packet),
    .holds_packet   (mutant_holds_packet),
    .first_pair_sent(mutant_first_pair_sent),
    .slot_valid     (mutant_slot_valid),
    .slot_first     (mutant_slot_first),
    .slot_last      (mutant_slot_last),
    .slot_lane1     (mutant_slot_lane1),
    .slot_data      (mutant_slot_data),
    .slot_flow      (mutant_slot_flow)
  );

  // PORT CLAIM
  // The slot's first flag and flow are compared only while the slot holds a pair.
  always_comb begin
    assert (rtl_start_pop == mutant_start_pop);
    assert (rtl_end_pop == mutant_end_pop);
    assert (rtl_read_pointer == mutant_read_pointer);
    assert (rtl_read_enable == mutant_read_enable);
    assert (rtl_launch == mutant_launch);
    assert (rtl_launch_context == mutant_launch_context);
    assert (rtl_launch_sequence == mutant_launch_sequence);
    assert (rtl_inside_packet == mutant_inside_packet);
    assert (rtl_holds_packet == mutant_holds_packet);
    assert (rtl_first_pair_sent == mutant_first_pair_sent);
    assert (rtl_slot_valid == mutant_slot_valid);
    assert (rtl_slot_last == mutant_slot_last);
    assert (rtl_slot_lane1 == mutant_slot_lane1);
    assert (rtl_slot_data == mutant_slot_data);
    if (rtl_slot_valid) begin
      assert (rtl_slot_first == mutant_slot_first);
      assert (rtl_slot_flow == mutant_slot_flow);
    end
  end

`ifdef CLAIM_EVERY_CYCLE
  always_comb begin
    assert (rtl_slot_first == mutant_slot_first);
    assert (rtl_slot_flow == mutant_slot_flow);
  end
`endif

endmodule
