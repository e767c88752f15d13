// Miter of the RTL partition and a mutant of it, under the reset order of the slice.
module partition_reset_miter (
  input  logic         core_clk,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic [15:0]  scan_in,
  input  logic         rst_west_n,
  input  logic         done_east,
  input  logic [3:0]   feed_west_valid,
  input  logic [3:0]   feed_west_first,
  input  logic [3:0]   feed_west_last,
  input  logic [3:0]   feed_west_lane1,
  input  logic [63:0]  feed_west_data,
  input  logic [23:0]  feed_west_flow,
  input  logic [3:0]   pause_west,
  input  logic         cfg_west_req,
  input  logic         cfg_west_write,
  input  logic [13:0]  cfg_west_addr,
  input  logic [31:0]  cfg_west_wdata,
  input  logic [3:0]   cfg_west_sel,
  input  logic         rsp_east_ack,
  input  logic [31:0]  rsp_east_rdata,
  input  logic [2:0]   hit_east_valid,
  input  logic [767:0] hit_east_vec
);

  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // OUTPUTS OF BOTH COPIES
  logic [15:0]  rtl_scan_out;
  logic [15:0]  mutant_scan_out;
  logic         rtl_rst_east_n;
  logic         mutant_rst_east_n;
  logic         rtl_done_west;
  logic         mutant_done_west;
  logic [2:0]   rtl_feed_east_valid;
  logic [2:0]   mutant_feed_east_valid;
  logic [2:0]   rtl_feed_east_first;
  logic [2:0]   mutant_feed_east_first;
  logic [2:0]   rtl_feed_east_last;
  logic [2:0]   mutant_feed_east_last;
  logic [2:0]   rtl_feed_east_lane1;
  logic [2:0]   mutant_feed_east_lane1;
  logic [47:0]  rtl_feed_east_data;
  logic [47:0]  mutant_feed_east_data;
  logic [17:0]  rtl_feed_east_flow;
  logic [17:0]  mutant_feed_east_flow;
  logic [2:0]   rtl_pause_east;
  logic [2:0]   mutant_pause_east;
  logic         rtl_cfg_east_req;
  logic         mutant_cfg_east_req;
  logic         rtl_cfg_east_write;
  logic         mutant_cfg_east_write;
  logic [13:0]  rtl_cfg_east_addr;
  logic [13:0]  mutant_cfg_east_addr;
  logic [31:0]  rtl_cfg_east_wdata;
  logic [31:0]  mutant_cfg_east_wdata;
  logic [2:0]   rtl_cfg_east_sel;
  logic [2:0]   mutant_cfg_east_sel;
  logic         rtl_rsp_west_ack;
  logic         mutant_rsp_west_ack;
  logic [31:0]  rtl_rsp_west_rdata;
  logic [31:0]  mutant_rsp_west_rdata;
  logic [3:0]   rtl_hit_west_valid;
  logic [3:0]   mutant_hit_west_valid;
  logic [1023:0] rtl_hit_west_vec;
  logic [1023:0] mutant_hit_west_vec;

  // RESET ORDER OF THE SLICE
  // Feeder 0 and the partition's reset input are both registered from the
  // synchronised core reset, so the slot is empty in every cycle in which
  // that input is low.
`ifndef WITHOUT_RESET_ORDER
  always_comb begin
    if (!rst_west_n) begin
      assume (!feed_west_valid[0]);
    end
  end
`endif

  // START STATE
  // Any state with the slot register empty while the partition's own reset
  // is low. The slice is in such a state from the second cycle after power-up.
`ifndef WITHOUT_START_STATE
  always_comb begin
    if (!started) begin
      assume (rtl.rst_n || !rtl.valid_p0);
    end
  end
`endif

  sme_partition rtl (
    .core_clk       (core_clk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .rst_west_n     (rst_west_n),
    .done_east      (done_east),
    .feed_west_valid(feed_west_valid),
    .feed_west_first(feed_west_first),
    .feed_west_last (feed_west_last),
    .feed_west_lane1(feed_west_lane1),
    .feed_west_data (feed_west_data),
    .feed_west_flow (feed_west_flow),
    .pause_west     (pause_west),
    .cfg_west_req   (cfg_west_req),
    .cfg_west_write (cfg_west_write),
    .cfg_west_addr  (cfg_west_addr),
    .cfg_west_wdata (cfg_west_wdata),
    .cfg_west_sel   (cfg_west_sel),
    .rsp_east_ack   (rsp_east_ack),
    .rsp_east_rdata (rsp_east_rdata),
    .hit_east_valid (hit_east_valid),
    .hit_east_vec   (hit_east_vec),
    .scan_out       (rtl_scan_out),
    .rst_east_n     (rtl_rst_east_n),
    .done_west      (rtl_done_west),
    .feed_east_valid(rtl_feed_east_valid),
    .feed_east_first(rtl_feed_east_first),
    .feed_east_last (rtl_feed_east_last),
    .feed_east_lane1(rtl_feed_east_lane1),
    .feed_east_data (rtl_feed_east_data),
    .feed_east_flow (rtl_feed_east_flow),
    .pause_east     (rtl_pause_east),
    .cfg_east_req   (rtl_cfg_east_req),
    .cfg_east_write (rtl_cfg_east_write),
    .cfg_east_addr  (rtl_cfg_east_addr),
    .cfg_east_wdata (rtl_cfg_east_wdata),
    .cfg_east_sel   (rtl_cfg_east_sel),
    .rsp_west_ack   (rtl_rsp_west_ack),
    .rsp_west_rdata (rtl_rsp_west_rdata),
    .hit_west_valid (rtl_hit_west_valid),
    .hit_west_vec   (rtl_hit_west_vec)
  );

  sme_partition_mutant mutant (
    .core_clk       (core_clk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .rst_west_n     (rst_west_n),
    .done_east      (done_east),
    .feed_west_valid(feed_west_valid),
    .feed_west_first(feed_west_first),
    .feed_west_last (feed_west_last),
    .feed_west_lane1(feed_west_lane1),
    .feed_west_data (feed_west_data),
    .feed_west_flow (feed_west_flow),
    .pause_west     (pause_west),
    .cfg_west_req   (cfg_west_req),
    .cfg_west_write (cfg_west_write),
    .cfg_west_addr  (cfg_west_addr),
    .cfg_west_wdata (cfg_west_wdata),
    .cfg_west_sel   (cfg_west_sel),
    .rsp_east_ack   (rsp_east_ack),
    .rsp_east_rdata (rsp_east_rdata),
    .hit_east_valid (hit_east_valid),
    .hit_east_vec   (hit_east_vec),
    .scan_out       (mutant_scan_out),
    .rst_east_n     (mutant_rst_east_n),
    .done_west      (mutant_done_west),
    .feed_east_valid(mutant_feed_east_valid),
    .feed_east_first(mutant_feed_east_first),
    .feed_east_last (mutant_feed_east_last),
    .feed_east_lane1(mutant_feed_east_lane1),
    .feed_east_data (mutant_feed_east_data),
    .feed_east_flow (mutant_feed_east_flow),
    .pause_east     (mutant_pause_east),
    .cfg_east_req   (mutant_cfg_east_req),
    .cfg_east_write (mutant_cfg_east_write),
    .cfg_east_addr  (mutant_cfg_east_addr),
    .cfg_east_wdata (mutant_cfg_east_wdata),
    .cfg_east_sel   (mutant_cfg_east_sel),
    .rsp_west_ack   (mutant_rsp_west_ack),
    .rsp_west_rdata (mutant_rsp_west_rdata),
    .hit_west_valid (mutant_hit_west_valid),
    .hit_west_vec   (mutant_hit_west_vec)
  );

  // PORT CLAIM
  always_comb begin
    assert (rtl_scan_out == mutant_scan_out);
    assert (rtl_rst_east_n == mutant_rst_east_n);
    assert (rtl_done_west == mutant_done_west);
    assert (rtl_feed_east_valid == mutant_feed_east_valid);
    assert (rtl_feed_east_first == mutant_feed_east_first);
    assert (rtl_feed_east_last == mutant_feed_east_last);
    assert (rtl_feed_east_lane1 == mutant_feed_east_lane1);
    assert (rtl_feed_east_data == mutant_feed_east_data);
    assert (rtl_feed_east_flow == mutant_feed_east_flow);
    assert (rtl_pause_east == mutant_pause_east);
    assert (rtl_cfg_east_req == mutant_cfg_east_req);
    assert (rtl_cfg_east_write == mutant_cfg_east_write);
    assert (rtl_cfg_east_addr == mutant_cfg_east_addr);
    assert (rtl_cfg_east_wdata == mutant_cfg_east_wdata);
    assert (rtl_cfg_east_sel == mutant_cfg_east_sel);
    assert (rtl_rsp_west_ack == mutant_rsp_west_ack);
    assert (rtl_rsp_west_rdata == mutant_rsp_west_rdata);
    assert (rtl_hit_west_valid == mutant_hit_west_valid);
    assert (rtl_hit_west_vec == mutant_hit_west_vec);
  end

  // SLOT EMPTY IN RESET
  always_comb begin
    assert (rtl.clk == {4{core_clk}});
    assert (rtl.rst_n || !rtl.valid_p0);
  end

endmodule
