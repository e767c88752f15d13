// Miter of the RTL slice and the slice with one mutant, driven by the same inputs.
module slice_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         s_axis_tvalid,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  input  logic         verdict_ready,
  input  logic         ahb_hsel,
  input  logic [18:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic [71:0]  scan_in
);

  // OUTPUTS OF BOTH COPIES
  logic         rtl_s_axis_tready;
  logic         mutant_s_axis_tready;
  logic         rtl_verdict_valid;
  logic         mutant_verdict_valid;
  logic [31:0]  rtl_verdict_data;
  logic [31:0]  mutant_verdict_data;
  logic         rtl_ahb_hreadyout;
  logic         mutant_ahb_hreadyout;
  logic         rtl_ahb_hresp;
  logic         mutant_ahb_hresp;
  logic [31:0]  rtl_ahb_hrdata;
  logic [31:0]  mutant_ahb_hrdata;
  logic [71:0]  rtl_scan_out;
  logic [71:0]  mutant_scan_out;

  sme_slice rtl (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(rtl_s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .verdict_valid(rtl_verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data (rtl_verdict_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(rtl_ahb_hreadyout),
    .ahb_hresp    (rtl_ahb_hresp),
    .ahb_hrdata   (rtl_ahb_hrdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .shift_clk0   (shift_clk0),
    .shift_clk1   (shift_clk1),
    .shift_clk2   (shift_clk2),
    .shift_clk3   (shift_clk3),
    .scan_in      (scan_in),
    .scan_out     (rtl_scan_out)
  );

  sme_slice_mutant mutant (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(mutant_s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .verdict_valid(mutant_verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data (mutant_verdict_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(mutant_ahb_hreadyout),
    .ahb_hresp    (mutant_ahb_hresp),
    .ahb_hrdata   (mutant_ahb_hrdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .shift_clk0   (shift_clk0),
    .shift_clk1   (shift_clk1),
    .shift_clk2   (shift_clk2),
    .shift_clk3   (shift_clk3),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan_out)
  );

`ifdef MUTANT_14
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // START STATE
  // Any state with the slot of feeder 0 empty while core_reset_q is low, and
  // the slot register of partition 0 empty while its own reset is low. The
  // slice is in such a state from the second cycle after power-up.
  always_comb begin
    if (!started) begin
      assume (rtl.core_reset_q || !rtl.slot_valid[0]);
`ifndef WITHOUT_START_STATE
      assume (rtl.u_part0.rst_n || !rtl.u_part0.valid_p0);
`endif
    end
  end

  always_comb begin
    assert (rtl.core_reset_q || !rtl.slot_valid[0]);
    assert (rtl.u_part0.rst_n || !rtl.u_part0.valid_p0);
  end
`else
  // TAG REGISTERS
  // Each tag register may differ only while its own valid bit is 0.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (rtl.slot_valid[k]) begin
        assert (rtl.slot_first[k] == mutant.slot_first[k]);
        assert (rtl.slot_flow[6 * k +: 6] == mutant.slot_flow[6 * k +: 6]);
      end
    end
  end

`define PARTITION_TAGS(PART) \
  always_comb begin \
    if (rtl.PART.valid_p0) begin \
      assert (rtl.PART.first_p0 == mutant.PART.first_p0); \
      assert (rtl.PART.flow_p0 == mutant.PART.flow_p0); \
    end \
    if (rtl.PART.valid_p1) begin \
      assert (rtl.PART.first_p1 == mutant.PART.first_p1); \
      assert (rtl.PART.flow_p1 == mutant.PART.flow_p1); \
    end \
  end \
  for (genvar g = 0; g < 4; g++) begin : g_``PART \
    always_comb begin \
      if (rtl.PART.g_group[g].u_group.valid_p2) begin \
        assert (rtl.PART.g_group[g].u_group.first_p2 == mutant.PART.g_group[g].u_group.first_p2); \
        assert (rtl.PART.g_group[g].u_group.bypass_p2 == mutant.PART.g_group[g].u_group.bypass_p2); \
      end \
    end \
  end

  `PARTITION_TAGS(u_part0)
  `PARTITION_TAGS(u_part1)
  `PARTITION_TAGS(u_part2)
  `PARTITION_TAGS(u_part3)
`endif

`ifdef CLAIM_EVERY_CYCLE
  always_comb begin
    assert (rtl.slot_first == mutant.slot_first);
    assert (rtl.slot_flow == mutant.slot_flow);
  end
`endif

  // PORT CLAIM
  always_comb begin
    assert (rtl.clk == {4{core_clk}});
    assert (rtl_s_axis_tready == mutant_s_axis_tready);
    assert (rtl_verdict_valid == mutant_verdict_valid);
    assert (rtl_verdict_data == mutant_verdict_data);
    assert (rtl_ahb_hreadyout == mutant_ahb_hreadyout);
    assert (rtl_ahb_hresp == mutant_ahb_hresp);
    assert (rtl_ahb_hrdata == mutant_ahb_hrdata);
    assert (rtl_scan_out == mutant_scan_out);
  end

endmodule
