// The slice in functional mode, with the reset order that partition 0 relies on.
module slice_reset_order (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,
  input  logic        verdict_ready,
  input  logic        ahb_hsel,
  input  logic [18:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        shift_clk0,
  input  logic        shift_clk1,
  input  logic        shift_clk2,
  input  logic        shift_clk3,
  input  logic [71:0] scan_in
);

  logic       started = 1'b0;
  logic       held = 1'b1;   // core_rst_n low in every cycle so far
  logic [4:0] cycle = '0;    // saturates at 31

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    held <= held & ~core_rst_n;
    if (cycle != 5'd31) begin
      cycle <= cycle + 1'b1;
    end
  end

  sme_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .verdict_valid(),
    .verdict_ready(verdict_ready),
    .verdict_data (),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .shift_clk0   (shift_clk0),
    .shift_clk1   (shift_clk1),
    .shift_clk2   (shift_clk2),
    .shift_clk3   (shift_clk3),
    .scan_in      (scan_in),
    .scan_out     ()
  );

  // RESET ORDER
  // The nets are the ones that reach rst_west_n and feed_west_valid[0] of u_part0.
  always_comb begin
    assert (dut.clk == {4{core_clk}});
    if (started && !dut.core_reset_q) begin
      assert (!dut.slot_valid[0]);
    end
`ifdef CLAIM_SAME_CYCLE
    if (!dut.core_rst_sync_n) begin
      assert (!dut.slot_valid[0]);
    end
`endif
  end

  // SHORTEST CORE RESET FROM POWER-UP
  always_comb begin
    if (held && cycle >= 5'd1 && cycle <= 5'd16) begin
      assert (!dut.core_reset_q);
    end
  end

endmodule
