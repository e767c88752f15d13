// One matcher partition: character decode, N_GROUPS matcher groups and the hit merge.
module sme_partition #(
  parameter int N_GROUPS = 4
) (
  // CLOCKS AND TEST
  input  logic          core_clk,
  input  logic          shift_clk0,
  input  logic          shift_clk1,
  input  logic          shift_clk2,
  input  logic          shift_clk3,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // RESET CHAIN
  input  logic          rst_west_n,
  output logic          rst_east_n,
  input  logic          done_east,
  output logic          done_west,

  // FEEDER SLOTS, FOUR IN FROM THE WEST, THREE OUT TO THE EAST
  input  logic [3:0]    feed_west_valid,
  input  logic [3:0]    feed_west_first,
  input  logic [3:0]    feed_west_last,
  input  logic [3:0]    feed_west_lane1,
  input  logic [63:0]   feed_west_data,
  input  logic [23:0]   feed_west_flow,
  output logic [2:0]    feed_east_valid,
  output logic [2:0]    feed_east_first,
  output logic [2:0]    feed_east_last,
  output logic [2:0]    feed_east_lane1,
  output logic [47:0]   feed_east_data,
  output logic [17:0]   feed_east_flow,

  // PAUSE SLOTS
  input  logic [3:0]    pause_west,
  output logic [2:0]    pause_east,

  // CONFIGURATION REQUEST, BROADCAST WITH SLOTTED SELECTS
  input  logic          cfg_west_req,
  input  logic          cfg_west_write,
  input  logic [13:0]   cfg_west_addr,
  input  logic [31:0]   cfg_west_wdata,
  input  logic [3:0]    cfg_west_sel,
  output logic          cfg_east_req,
  output logic          cfg_east_write,
  output logic [13:0]   cfg_east_addr,
  output logic [31:0]   cfg_east_wdata,
  output logic [2:0]    cfg_east_sel,

  // CONFIGURATION RESPONSE, OR'ED FROM THE EAST
  input  logic          rsp_east_ack,
  input  logic [31:0]   rsp_east_rdata,
  output logic          rsp_west_ack,
  output logic [31:0]   rsp_west_rdata,

  // HIT SLOTS, THREE IN FROM THE EAST, FOUR OUT TO THE WEST
  input  logic [2:0]    hit_east_valid,
  input  logic [767:0]  hit_east_vec,
  output logic [3:0]    hit_west_valid,
  output logic [1023:0] hit_west_vec
);

  localparam int CONTROL_PHASE = 3;

  logic [3:0]                clk;
  logic [3:0]                shift_clk;
  logic                      rst_n;      // internal reset
  logic                      pause_q;
  logic                      unused_scan;

  // P0 AND P1 PAIR
  logic                      valid_p0;
  logic                      first_p0;
  logic                      last_p0;
  logic                      lane1_p0;
  logic [15:0]               data_p0;
  logic [5:0]                flow_p0;
  logic                      valid_p1;
  logic                      first_p1;
  logic                      last_p1;
  logic                      lane1_p1;
  logic [5:0]                flow_p1;
  logic [5:0]                class0_p1;
  logic [5:0]                class1_p1;

  // PACKET END AND HITS
  logic                      end_p2;
  logic                      end_p3;
  logic                      end_p4;
  logic                      hit_valid;
  logic [255:0]              hit_q;
  logic [255:0]              hit_d;
  logic [255:0]              hits_any;
  logic [255:0]              group_hits [N_GROUPS];

  // CONFIGURATION
  logic                      cfg_busy;
  logic [7:0]                cfg_class_entry;
  logic [5:0]                cfg_entry;
  logic [2:0]                cfg_word;
  logic [31:0]               cfg_wdata;
  logic                      cfg_class_write;
  logic [N_GROUPS-1:0]       cfg_mask_read;
  logic [N_GROUPS-1:0]       cfg_mask_write;
  logic [N_GROUPS-1:0]       cfg_flow_read;
  logic [N_GROUPS-1:0]       cfg_flow_write;
  logic [N_GROUPS-1:0][2:0]  cfg_vector_write;
  logic [N_GROUPS-1:0][4:0]  cfg_read_select;
  logic [N_GROUPS-1:0][31:0] cfg_group_rdata;
  logic                      cfg_read_sample;
  logic                      rsp_ack;
  logic [31:0]               rsp_rdata;

  // PHASE CLOCKS
  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  for (genvar n = 0; n < 4; n++) begin : g_clock
    sme_clock_mux u_clock_mux (
      .func_clk (core_clk),
      .shift_clk(shift_clk[n]),
      .test_mode(test_mode),
      .clk      (clk[n])
    );
  end

  // RESET AND DONE
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    rst_n <= rst_west_n;
  end

  assign rst_east_n = rst_n;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      done_west <= 1'b0;
    end else begin
      done_west <= done_east;
    end
  end

  // FEEDTHROUGHS
  assign feed_east_valid = feed_west_valid[3:1];
  assign feed_east_first = feed_west_first[3:1];
  assign feed_east_last = feed_west_last[3:1];
  assign feed_east_lane1 = feed_west_lane1[3:1];
  assign feed_east_data = feed_west_data[63:16];
  assign feed_east_flow = feed_west_flow[23:6];

  assign pause_east = pause_west[3:1];

  assign hit_west_valid[3:1] = hit_east_valid;
  assign hit_west_vec[1023:256] = hit_east_vec;

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves the scan inputs open.
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // P0 SLOT REGISTER
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      valid_p0 <= 1'b0;
    end else begin
      valid_p0 <= feed_west_valid[0];
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    first_p0 <= feed_west_first[0];
    last_p0  <= feed_west_last[0];
    lane1_p0 <= feed_west_lane1[0];
  end

  sme_phase_reg #(
    .WIDTH(22)
  ) u_slot_reg (
    .clk(clk),
    .d  ({feed_west_flow[5:0], feed_west_data[15:0]}),
    .q  ({flow_p0, data_p0})
  );

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    pause_q <= pause_west[0];
  end

  // P1 CLASS DECODE
  sme_char_decode u_char_decode (
    .clk      (clk),
    .test_mode(test_mode),
    .byte0    (data_p0[7:0]),
    .byte1    (data_p0[15:8]),
    .cfg_busy (cfg_busy),
    .cfg_entry(cfg_class_entry),
    .cfg_write(cfg_class_write),
    .cfg_wdata(cfg_wdata[5:0]),
    .class0   (class0_p1),
    .class1   (class1_p1)
  );

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      valid_p1 <= 1'b0;
    end else begin
      valid_p1 <= valid_p0;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    first_p1 <= first_p0;
    last_p1  <= last_p0;
    lane1_p1 <= lane1_p0;
  end

  sme_phase_reg #(
    .WIDTH(6)
  ) u_flow_reg (
    .clk(clk),
    .d  (flow_p0),
    .q  (flow_p1)
  );

  // P2 TO P4 MATCHER GROUPS
  for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
    sme_group #(
      .CONTROL_PHASE(g % 4)
    ) u_group (
      .clk             (clk),
      .test_mode       (test_mode),
      .rst_n           (rst_n),
      .pause           (pause_q),
      .pair_valid      (valid_p1),
      .pair_first      (first_p1),
      .pair_last       (last_p1),
      .pair_lane1      (lane1_p1),
      .pair_flow       (flow_p1),
      .class0          (class0_p1),
      .class1          (class1_p1),
      .cfg_busy        (cfg_busy),
      .cfg_entry       (cfg_entry),
      .cfg_word        (cfg_word),
      .cfg_wdata       (cfg_wdata),
      .cfg_mask_read   (cfg_mask_read[g]),
      .cfg_mask_write  (cfg_mask_write[g]),
      .cfg_flow_read   (cfg_flow_read[g]),
      .cfg_flow_write  (cfg_flow_write[g]),
      .cfg_vector_write(cfg_vector_write[g]),
      .cfg_read_select (cfg_read_select[g]),
      .cfg_read_sample (cfg_read_sample),
      .cfg_rdata       (cfg_group_rdata[g]),
      .hits            (group_hits[g])
    );
  end

  // P5 HIT REGISTER
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      end_p2    <= 1'b0;
      end_p3    <= 1'b0;
      end_p4    <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      end_p2    <= valid_p1 & last_p1;
      end_p3    <= end_p2;
      end_p4    <= end_p3;
      hit_valid <= end_p4;
    end
  end

  always_comb begin
    hits_any = '0;
    for (int g = 0; g < N_GROUPS; g++) begin
      hits_any = hits_any | group_hits[g];
    end
  end

  assign hit_d = end_p4 ? hits_any : hit_q;

  sme_phase_reg #(
    .WIDTH(256)
  ) u_hit_reg (
    .clk(clk),
    .d  (hit_d),
    .q  (hit_q)
  );

  assign hit_west_valid[0] = hit_valid;
  assign hit_west_vec[255:0] = hit_q;

  // CONFIGURATION HOPS
  // The request is registered at the west edge inside the node, and the
  // merged response here, so that neither bus crosses the partition within
  // one cycle of another partition's budget.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      rsp_west_ack <= 1'b0;
    end else begin
      rsp_west_ack <= rsp_ack | rsp_east_ack;
    end
  end

  sme_phase_reg #(
    .WIDTH(32)
  ) u_rsp_west_reg (
    .clk(clk),
    .d  (rsp_rdata | rsp_east_rdata),
    .q  (rsp_west_rdata)
  );

  // CONFIGURATION NODE
  sme_cfg_node #(
    .N_GROUPS     (N_GROUPS),
    .CONTROL_PHASE((N_GROUPS + 1) % 4)
  ) u_cfg_node (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_req    (cfg_west_req),
    .west_sel    (cfg_west_sel),
    .west_write  (cfg_west_write),
    .west_addr   (cfg_west_addr),
    .west_wdata  (cfg_west_wdata),
    .east_req    (cfg_east_req),
    .east_sel    (cfg_east_sel),
    .east_write  (cfg_east_write),
    .east_addr   (cfg_east_addr),
    .east_wdata  (cfg_east_wdata),
    .busy        (cfg_busy),
    .class_entry (cfg_class_entry),
    .entry       (cfg_entry),
    .word        (cfg_word),
    .wdata       (cfg_wdata),
    .class_write (cfg_class_write),
    .class_rdata (class0_p1),
    .mask_read   (cfg_mask_read),
    .mask_write  (cfg_mask_write),
    .flow_read   (cfg_flow_read),
    .flow_write  (cfg_flow_write),
    .vector_write(cfg_vector_write),
    .read_select (cfg_read_select),
    .read_sample (cfg_read_sample),
    .group_rdata (cfg_group_rdata),
    .rsp_ack     (rsp_ack),
    .rsp_rdata   (rsp_rdata)
  );

endmodule
