// Matcher group of 256 positions with its masks, vectors and flow state.
module sme_group #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic [3:0]        clk,
  input  logic              test_mode,
  input  logic              rst_n,
  input  logic              pause,

  // PAIR IN P1
  input  logic              pair_valid,
  input  logic              pair_first,
  input  logic              pair_last,
  input  logic              pair_lane1,
  input  logic [5:0]        pair_flow,
  input  logic [5:0]        class0,
  input  logic [5:0]        class1,

  // CONFIGURATION
  input  logic              cfg_busy,
  input  logic [5:0]        cfg_entry,
  input  logic [2:0]        cfg_word,
  input  logic [31:0]       cfg_wdata,
  input  logic              cfg_mask_read,
  input  logic              cfg_mask_write,
  input  logic              cfg_flow_read,
  input  logic              cfg_flow_write,
  input  logic [2:0]        cfg_vector_write, // final, loop, start
  input  logic [4:0]        cfg_read_select,  // final, loop, start, flow, mask
  input  logic              cfg_read_sample,
  output logic [31:0]       cfg_rdata,

  // HITS IN P4
  output logic [255:0]      hits
);

  localparam int START = 0;
  localparam int LOOP  = 1;
  localparam int FINAL = 2;

  // TABLES AND MASKS
  logic [2:0][255:0] vector_q;
  logic [255:0]      mask0_q;
  logic [255:0]      mask1_q;
  logic [255:0]      mask0_rdata;
  logic [255:0]      mask1_rdata;
  logic [255:0]      mask_merge;
  logic [5:0]        mask_addr0;
  logic [5:0]        mask_addr1;
  logic              mask_ce0;
  logic              mask_ce1;
  logic [255:0]      read_entry;
  logic [7:0]        word_select;
  logic [7:0]        word_select_q;     // one-hot cfg_word
  logic [4:0]        read_select_q;
  logic [31:0]       read_word;

  // FLOW STATE
  logic [255:0]      load_q;
  logic [255:0]      load_d;
  logic [255:0]      flow_rdata;
  logic [255:0]      flow_merge;
  logic [255:0]      flow_wdata;
  logic [5:0]        flow_addr;
  logic              flow_ce;
  logic              flow_we;

  // STATE AND HITS
  logic [255:0]      base;
  logic [255:0]      take0;
  logic [255:0]      hold0;
  logic [255:0]      take1;
  logic [255:0]      hold1;
  logic [255:0]      lane0_state;
  logic [255:0]      lane1_state;
  logic [255:0]      state_q;
  logic [255:0]      state_d;
  logic [255:0]      hits_q;
  logic [255:0]      hits_d;
  logic [255:0]      hits_keep;
  logic [255:0]      final_valid;

  // PAIR CONTROL
  logic              valid_p2;
  logic              first_p2;
  logic              last_p2;
  logic              lane1_p2;
  logic              bypass_p2;
  logic              valid_p3;
  logic              step1_p3;   // lane 1 applies
  logic              clear_p3;   // first pair
  logic              load_p3;    // first pair takes the SRAM state
  logic              end_p3;     // last pair

  // FLOW STATE CONTROL
  logic              read_issue;
  logic              read_return;
  logic              same_flow;
  logic              write_back;
  logic              write_pending;
  logic              live_valid;
  logic              packet_open;  // first pair seen, last pair not yet
  logic              idle;
  logic [5:0]        read_flow;
  logic [5:0]        state_flow;

  // CONFIGURATION VECTORS
  for (genvar v = 0; v < 3; v++) begin : g_vector
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_write;

      assign word_write = cfg_vector_write[v] & word_select_q[w];

      for (genvar ph = 0; ph < 4; ph++) begin : g_phase
        logic gclk;

        sme_clock_gate u_clock_gate (
          .clk        (clk[ph]),
          .enable     (word_write),
          .test_enable(test_mode),
          .gclk       (gclk)
        );

        logic [7:0] bank_d;
        logic [7:0] bank_q;

        for (genvar j = 0; j < 8; j++) begin : g_bit
          assign bank_d[j] = cfg_wdata[4 * j + ph];
          assign vector_q[v][32 * w + 4 * j + ph] = bank_q[j];
        end

        always_ff @(posedge gclk) begin
          bank_q <= bank_d;
        end
      end
    end
  end

  // CONFIGURATION SELECTS
  // The word and read selects are registered in every group, one cycle
  // before step 3 uses them, to keep their fan-out to 768 merge and read
  // bits off the paths into the SRAMs and the response.
  for (genvar w = 0; w < 8; w++) begin : g_word_select
    assign word_select[w] = cfg_word == 3'(w);
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    word_select_q <= word_select;
    read_select_q <= cfg_read_select;
  end

  // MASK SRAMS
  // Both lanes hold the same table, and a configuration write updates both.
  assign mask_addr0 = cfg_busy ? cfg_entry : class0;
  assign mask_addr1 = cfg_busy ? cfg_entry : class1;
  assign mask_ce0 = pair_valid | cfg_mask_read | cfg_mask_write;
  assign mask_ce1 = (pair_valid & pair_lane1) | cfg_mask_write;

  for (genvar w = 0; w < 8; w++) begin : g_mask_merge
    assign mask_merge[32 * w +: 32] = word_select_q[w] ? cfg_wdata : mask0_q[32 * w +: 32];
  end

  sme_ram_64x256 u_mask0_ram (
    .clk      (clk[0]),
    .test_mode(test_mode),
    .ce       (mask_ce0),
    .we       (cfg_mask_write),
    .addr     (mask_addr0),
    .wdata    (mask_merge),
    .rdata    (mask0_rdata)
  );

  sme_ram_64x256 u_mask1_ram (
    .clk      (clk[1]),
    .test_mode(test_mode),
    .ce       (mask_ce1),
    .we       (cfg_mask_write),
    .addr     (mask_addr1),
    .wdata    (mask_merge),
    .rdata    (mask1_rdata)
  );

  // MASK REGISTERS
  sme_phase_reg #(
    .WIDTH(512)
  ) u_mask_reg (
    .clk(clk),
    .d  ({mask1_rdata, mask0_rdata}),
    .q  ({mask1_q, mask0_q})
  );

  // PAIR PIPELINE
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      step1_p3 <= 1'b0;
      clear_p3 <= 1'b0;
      load_p3  <= 1'b0;
      end_p3   <= 1'b0;
    end else begin
      valid_p2 <= pair_valid;
      valid_p3 <= valid_p2;
      step1_p3 <= valid_p2 & lane1_p2;
      clear_p3 <= valid_p2 & first_p2;
      load_p3  <= valid_p2 & first_p2 & ~bypass_p2;
      end_p3   <= valid_p2 & last_p2;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    first_p2  <= pair_first;
    last_p2   <= pair_last;
    lane1_p2  <= pair_lane1;
    bypass_p2 <= same_flow;
  end

  // FLOW STATE READ
  // A packet of the flow that ran last takes the live state, because that
  // packet's write-back may still be pending when this read is issued.
  assign read_issue = pair_valid & pair_first;
  assign same_flow = live_valid & (pair_flow == state_flow);

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    read_return <= read_issue | cfg_flow_read;
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (read_issue) begin
      read_flow <= pair_flow;
    end
  end

  assign load_d = read_return ? flow_rdata : load_q;

  sme_phase_reg #(
    .WIDTH(256)
  ) u_load_reg (
    .clk(clk),
    .d  (load_d),
    .q  (load_q)
  );

  // FLOW STATE WRITE-BACK
  // The write-back gives way to a read in the same cycle and goes one cycle later.
  assign write_back = write_pending & ~read_issue;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (end_p3) begin
      write_pending <= 1'b1;
    end else if (write_back) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (clear_p3) begin
      state_flow <= read_flow;
    end
  end

  // LIVE STATE VALID
  // Pause clears the bit only while the group holds no packet: none between
  // its first pair and its write-back. A packet whose next pair waits in the
  // feeder is still open, so that the next packet of its flow keeps the bypass.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (pair_valid) begin
      packet_open <= ~pair_last;
    end
  end

  assign idle = ~packet_open & ~pair_valid & ~valid_p2 & ~valid_p3 & ~write_pending;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
    end else if (clear_p3) begin
      live_valid <= 1'b1;
    end else if (pause & idle) begin
      live_valid <= 1'b0;
    end
  end

  // FLOW STATE SRAM
  for (genvar w = 0; w < 8; w++) begin : g_flow_merge
    assign flow_merge[32 * w +: 32] = word_select_q[w] ? cfg_wdata : load_q[32 * w +: 32];
  end

  assign flow_addr = cfg_busy ? cfg_entry : (read_issue ? pair_flow : state_flow);
  assign flow_ce = read_issue | write_back | cfg_flow_read | cfg_flow_write;
  assign flow_we = write_back | cfg_flow_write;
  assign flow_wdata = cfg_busy ? flow_merge : state_q;

  sme_ram_64x256 u_flow_ram (
    .clk      (clk[2]),
    .test_mode(test_mode),
    .ce       (flow_ce),
    .we       (flow_we),
    .addr     (flow_addr),
    .wdata    (flow_wdata),
    .rdata    (flow_rdata)
  );

  // STATE UPDATE
  // Each lane step is written as take & (shift | start) | hold & state, with
  // take and hold formed from registers only. A skipped step has take 0 and
  // hold 1, so the loop through S is the context mux and two AND-OR levels.
  assign base = load_p3 ? load_q : state_q;

  assign take0 = {256{valid_p3}} & mask0_q;
  assign hold0 = ~{256{valid_p3}} | (mask0_q & vector_q[LOOP]);
  assign lane0_state = (take0 & ({base[254:0], 1'b0} | vector_q[START])) | (hold0 & base);

  assign take1 = {256{step1_p3}} & mask1_q;
  assign hold1 = ~{256{step1_p3}} | (mask1_q & vector_q[LOOP]);
  assign lane1_state = (take1 & ({lane0_state[254:0], 1'b0} | vector_q[START])) | (hold1 & lane0_state);

  assign state_d = lane1_state;

  sme_phase_reg #(
    .WIDTH(256)
  ) u_state_reg (
    .clk(clk),
    .d  (state_d),
    .q  (state_q)
  );

  // HIT ACCUMULATION
  assign final_valid = {256{valid_p3}} & vector_q[FINAL];
  assign hits_keep = {256{~clear_p3}} & hits_q;
  assign hits_d = hits_keep | (final_valid & (lane0_state | lane1_state));

  sme_phase_reg #(
    .WIDTH(256)
  ) u_hits_reg (
    .clk(clk),
    .d  (hits_d),
    .q  (hits_q)
  );

  assign hits = hits_q;

  // CONFIGURATION READ
  assign read_entry = ({256{read_select_q[0]}} & mask0_q)
                    | ({256{read_select_q[1]}} & load_q)
                    | ({256{read_select_q[2]}} & vector_q[START])
                    | ({256{read_select_q[3]}} & vector_q[LOOP])
                    | ({256{read_select_q[4]}} & vector_q[FINAL]);

  // The read word is registered here, next to the group's data, and is zero
  // outside the sampling step, since the partition ORs every group's word.
  always_comb begin
    read_word = '0;
    for (int w = 0; w < 8; w++) begin
      read_word = read_word | ({32{word_select_q[w]}} & read_entry[32 * w +: 32]);
    end
  end

  sme_phase_reg #(
    .WIDTH(32)
  ) u_read_reg (
    .clk(clk),
    .d  ({32{cfg_read_sample}} & read_word),
    .q  (cfg_rdata)
  );

  // CHECKS
  // The bench switches these on once the reset has reached the partition.
  // First pairs must be at least 4 cycles apart, or the write-back of the
  // packet before last could still be pending when a read is issued.
  first_spacing1: assert property (
    @(posedge clk[CONTROL_PHASE]) disable iff (!rst_n)
    read_issue |-> !(valid_p2 && first_p2)
  );

  first_spacing2: assert property (
    @(posedge clk[CONTROL_PHASE]) disable iff (!rst_n)
    read_issue |-> !clear_p3
  );

  first_spacing3: assert property (
    @(posedge clk[CONTROL_PHASE]) disable iff (!rst_n)
    clear_p3 |=> !read_issue
  );

  single_write_back: assert property (
    @(posedge clk[CONTROL_PHASE]) disable iff (!rst_n)
    end_p3 |-> !write_pending || write_back
  );

endmodule
