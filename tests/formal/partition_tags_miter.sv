// Miter of two partitions whose slot tags differ only in cycles without a pair.
module partition_tags_miter (
  input  logic         core_clk,
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic [15:0]  scan_in,
  input  logic         rst_west_n,
  input  logic         done_east,
  input  logic [3:0]   feed_west_valid,
  input  logic [3:0]   feed_west_last,
  input  logic [3:0]   feed_west_lane1,
  input  logic [63:0]  feed_west_data,
  input  logic [3:0]   pause_west,
  input  logic         cfg_west_req,
  input  logic         cfg_west_write,
  input  logic [13:0]  cfg_west_addr,
  input  logic [31:0]  cfg_west_wdata,
  input  logic [3:0]   cfg_west_sel,
  input  logic         rsp_east_ack,
  input  logic [31:0]  rsp_east_rdata,
  input  logic [2:0]   hit_east_valid,
  input  logic [767:0] hit_east_vec,
  input  logic [3:0]   feed_west_first_a,
  input  logic [3:0]   feed_west_first_b,
  input  logic [23:0]  feed_west_flow_a,
  input  logic [23:0]  feed_west_flow_b
);

  // OUTPUTS OF BOTH COPIES
  logic [15:0]  a_scan_out;
  logic [15:0]  b_scan_out;
  logic         a_rst_east_n;
  logic         b_rst_east_n;
  logic         a_done_west;
  logic         b_done_west;
  logic [2:0]   a_feed_east_valid;
  logic [2:0]   b_feed_east_valid;
  logic [2:0]   a_feed_east_first;
  logic [2:0]   b_feed_east_first;
  logic [2:0]   a_feed_east_last;
  logic [2:0]   b_feed_east_last;
  logic [2:0]   a_feed_east_lane1;
  logic [2:0]   b_feed_east_lane1;
  logic [47:0]  a_feed_east_data;
  logic [47:0]  b_feed_east_data;
  logic [17:0]  a_feed_east_flow;
  logic [17:0]  b_feed_east_flow;
  logic [2:0]   a_pause_east;
  logic [2:0]   b_pause_east;
  logic         a_cfg_east_req;
  logic         b_cfg_east_req;
  logic         a_cfg_east_write;
  logic         b_cfg_east_write;
  logic [13:0]  a_cfg_east_addr;
  logic [13:0]  b_cfg_east_addr;
  logic [31:0]  a_cfg_east_wdata;
  logic [31:0]  b_cfg_east_wdata;
  logic [2:0]   a_cfg_east_sel;
  logic [2:0]   b_cfg_east_sel;
  logic         a_rsp_west_ack;
  logic         b_rsp_west_ack;
  logic [31:0]  a_rsp_west_rdata;
  logic [31:0]  b_rsp_west_rdata;
  logic [3:0]   a_hit_west_valid;
  logic [3:0]   b_hit_west_valid;
  logic [1023:0] a_hit_west_vec;
  logic [1023:0] b_hit_west_vec;

  // INPUT RELATION
  // With TAGS_FREE the tags of slot 0 may differ in any cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
`ifdef TAGS_FREE
      if (feed_west_valid[k] && k != 0) begin
`else
      if (feed_west_valid[k]) begin
`endif
        assume (feed_west_first_a[k] == feed_west_first_b[k]);
        assume (feed_west_flow_a[6 * k +: 6] == feed_west_flow_b[6 * k +: 6]);
      end
    end
  end

  sme_partition a (
    .core_clk         (core_clk),
    .shift_clk0       (shift_clk0),
    .shift_clk1       (shift_clk1),
    .shift_clk2       (shift_clk2),
    .shift_clk3       (shift_clk3),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .rst_west_n       (rst_west_n),
    .done_east        (done_east),
    .feed_west_valid  (feed_west_valid),
    .feed_west_last   (feed_west_last),
    .feed_west_lane1  (feed_west_lane1),
    .feed_west_data   (feed_west_data),
    .pause_west       (pause_west),
    .cfg_west_req     (cfg_west_req),
    .cfg_west_write   (cfg_west_write),
    .cfg_west_addr    (cfg_west_addr),
    .cfg_west_wdata   (cfg_west_wdata),
    .cfg_west_sel     (cfg_west_sel),
    .rsp_east_ack     (rsp_east_ack),
    .rsp_east_rdata   (rsp_east_rdata),
    .hit_east_valid   (hit_east_valid),
    .hit_east_vec     (hit_east_vec),
    .feed_west_first  (feed_west_first_a),
    .feed_west_flow   (feed_west_flow_a),
    .scan_out         (a_scan_out),
    .rst_east_n       (a_rst_east_n),
    .done_west        (a_done_west),
    .feed_east_valid  (a_feed_east_valid),
    .feed_east_first  (a_feed_east_first),
    .feed_east_last   (a_feed_east_last),
    .feed_east_lane1  (a_feed_east_lane1),
    .feed_east_data   (a_feed_east_data),
    .feed_east_flow   (a_feed_east_flow),
    .pause_east       (a_pause_east),
    .cfg_east_req     (a_cfg_east_req),
    .cfg_east_write   (a_cfg_east_write),
    .cfg_east_addr    (a_cfg_east_addr),
    .cfg_east_wdata   (a_cfg_east_wdata),
    .cfg_east_sel     (a_cfg_east_sel),
    .rsp_west_ack     (a_rsp_west_ack),
    .rsp_west_rdata   (a_rsp_west_rdata),
    .hit_west_valid   (a_hit_west_valid),
    .hit_west_vec     (a_hit_west_vec)
  );

  sme_partition b (
    .core_clk         (core_clk),
    .shift_clk0       (shift_clk0),
    .shift_clk1       (shift_clk1),
    .shift_clk2       (shift_clk2),
    .shift_clk3       (shift_clk3),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .rst_west_n       (rst_west_n),
    .done_east        (done_east),
    .feed_west_valid  (feed_west_valid),
    .feed_west_last   (feed_west_last),
    .feed_west_lane1  (feed_west_lane1),
    .feed_west_data   (feed_west_data),
    .pause_west       (pause_west),
    .cfg_west_req     (cfg_west_req),
    .cfg_west_write   (cfg_west_write),
    .cfg_west_addr    (cfg_west_addr),
    .cfg_west_wdata   (cfg_west_wdata),
    .cfg_west_sel     (cfg_west_sel),
    .rsp_east_ack     (rsp_east_ack),
    .rsp_east_rdata   (rsp_east_rdata),
    .hit_east_valid   (hit_east_valid),
    .hit_east_vec     (hit_east_vec),
    .feed_west_first  (feed_west_first_b),
    .feed_west_flow   (feed_west_flow_b),
    .scan_out         (b_scan_out),
    .rst_east_n       (b_rst_east_n),
    .done_west        (b_done_west),
    .feed_east_valid  (b_feed_east_valid),
    .feed_east_first  (b_feed_east_first),
    .feed_east_last   (b_feed_east_last),
    .feed_east_lane1  (b_feed_east_lane1),
    .feed_east_data   (b_feed_east_data),
    .feed_east_flow   (b_feed_east_flow),
    .pause_east       (b_pause_east),
    .cfg_east_req     (b_cfg_east_req),
    .cfg_east_write   (b_cfg_east_write),
    .cfg_east_addr    (b_cfg_east_addr),
    .cfg_east_wdata   (b_cfg_east_wdata),
    .cfg_east_sel     (b_cfg_east_sel),
    .rsp_west_ack     (b_rsp_west_ack),
    .rsp_west_rdata   (b_rsp_west_rdata),
    .hit_west_valid   (b_hit_west_valid),
    .hit_west_vec     (b_hit_west_vec)
  );

  // PORT CLAIM
  always_comb begin
    assert (a_scan_out == b_scan_out);
    assert (a_rst_east_n == b_rst_east_n);
    assert (a_done_west == b_done_west);
    assert (a_feed_east_valid == b_feed_east_valid);
    assert (a_feed_east_last == b_feed_east_last);
    assert (a_feed_east_lane1 == b_feed_east_lane1);
    assert (a_feed_east_data == b_feed_east_data);
    assert (a_pause_east == b_pause_east);
    assert (a_cfg_east_req == b_cfg_east_req);
    assert (a_cfg_east_write == b_cfg_east_write);
    assert (a_cfg_east_addr == b_cfg_east_addr);
    assert (a_cfg_east_wdata == b_cfg_east_wdata);
    assert (a_cfg_east_sel == b_cfg_east_sel);
    assert (a_rsp_west_ack == b_rsp_west_ack);
    assert (a_rsp_west_rdata == b_rsp_west_rdata);
    assert (a_hit_west_valid == b_hit_west_valid);
    assert (a_hit_west_vec == b_hit_west_vec);
    for (int k = 0; k < 3; k++) begin
      if (a_feed_east_valid[k]) begin
        assert (a_feed_east_first[k] == b_feed_east_first[k]);
        assert (a_feed_east_flow[6 * k +: 6] == b_feed_east_flow[6 * k +: 6]);
      end
    end
  end

  // TAG REGISTERS
  // Each tag register may differ only while its own valid bit is 0.
  always_comb begin
    assert (a.clk == {4{core_clk}});
  end

`ifndef TAGS_FREE
  always_comb begin
    if (a.valid_p0) begin
      assert (a.first_p0 == b.first_p0);
      assert (a.flow_p0 == b.flow_p0);
    end
    if (a.valid_p1) begin
      assert (a.first_p1 == b.first_p1);
      assert (a.flow_p1 == b.flow_p1);
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_comb begin
      if (a.g_group[g].u_group.valid_p2) begin
        assert (a.g_group[g].u_group.first_p2 == b.g_group[g].u_group.first_p2);
        assert (a.g_group[g].u_group.bypass_p2 == b.g_group[g].u_group.bypass_p2);
      end
    end
  end
`endif

`ifdef CLAIM_EVERY_CYCLE
  always_comb begin
    assert (a.first_p1 == b.first_p1);
    assert (a.flow_p1 == b.flow_p1);
  end
`endif

endmodule
