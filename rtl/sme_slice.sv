// Signature-matching slice of one 100 GbE port: ingress, tree walk, four partitions and verdicts.
module sme_slice (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // PACKET STREAM
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [7:0]  s_axis_tuser,

  // VERDICTS
  output logic        verdict_valid,
  input  logic        verdict_ready,
  output logic [31:0] verdict_data,

  // CONFIGURATION
  input  logic        ahb_hsel,
  input  logic [18:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        shift_clk0,
  input  logic        shift_clk1,
  input  logic        shift_clk2,
  input  logic        shift_clk3,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  // The hardened partition is built with its default group count, so the
  // registers' copy of it must follow that default.
  localparam int N_GROUPS = 4;

  // CLOCKS
  logic [3:0] clk;
  logic [3:0] shift_clk;
  logic       fabric_phase_clk;

  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  for (genvar n = 0; n < 4; n++) begin : g_clock
    sme_clock_mux u_clock_mux (
      .func_clk (core_clk),
      .shift_clk(shift_clk[n]),
      .test_mode(test_mode),
      .clk      (clk[n])
    );
  end

  sme_clock_mux u_fabric_clock_mux (
    .func_clk (fabric_clk),
    .shift_clk(shift_clk3),
    .test_mode(test_mode),
    .clk      (fabric_phase_clk)
  );

  // RESETS
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_reset_q;
  logic done_west;
  logic partitions_ready_q;

  sme_reset_sync u_core_reset_sync (
    .clk       (clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  sme_reset_sync u_fabric_reset_sync (
    .clk       (fabric_phase_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(fabric_rst_sync_n)
  );

  always_ff @(posedge clk[1]) begin
    core_reset_q <= core_rst_sync_n;
  end

  always_ff @(posedge clk[2]) begin
    if (!core_rst_sync_n) begin
      partitions_ready_q <= 1'b0;
    end else begin
      partitions_ready_q <= done_west;
    end
  end

  // INGRESS
  logic [3:0]        pause;
  logic              header_room;
  logic              header_idle;
  logic              beat_valid;
  logic              beat_first;
  logic              beat_last;
  logic [63:0]       beat_data;
  logic [7:0]        beat_keep;
  logic [1:0]        beat_partition;
  logic [3:0]        start_valid;
  logic [3:0][7:0]   start_context;
  logic [3:0][14:0]  start_sequence;
  logic [3:0]        start_pop;
  logic [3:0]        end_valid;
  logic [3:0][6:0]   end_pointer;
  logic [3:0][2:0]   end_last_byte;
  logic [3:0]        end_pop;
  logic [3:0][7:0]   write_pointer;
  logic [3:0][7:0]   read_pointer;
  logic [3:0]        read_enable;
  logic [3:0][63:0]  read_data;
  logic [3:0]        first_pair_sent;

  sme_ingress #(
    .CONTROL_PHASE(0)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .partitions_ready(partitions_ready_q),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .pause           (pause),
    .header_room     (header_room),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_partition  (beat_partition),
    .start_valid     (start_valid),
    .start_context   (start_context),
    .start_sequence  (start_sequence),
    .start_pop       (start_pop),
    .end_valid       (end_valid),
    .end_pointer     (end_pointer),
    .end_last_byte   (end_last_byte),
    .end_pop         (end_pop),
    .first_pair_sent (first_pair_sent),
    .write_pointer   (write_pointer),
    .read_pointer    (read_pointer),
    .read_enable     (read_enable),
    .read_data       (read_data)
  );

  // KEY EXTRACTION
  logic [15:0][5:0] key_offset;
  logic             header_valid;
  logic [127:0]     header_key;
  logic [1:0]       header_partition;
  logic             header_pop;

  sme_key_extract #(
    .CONTROL_PHASE(1)
  ) u_key_extract (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .key_offset      (key_offset),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_partition  (beat_partition),
    .header_pop      (header_pop),
    .header_valid    (header_valid),
    .header_key      (header_key),
    .header_partition(header_partition),
    .header_room     (header_room),
    .header_idle     (header_idle)
  );

  // TREE WALK
  logic [3:0]      leaf_pop;
  logic [3:0]      leaf_valid;
  logic [3:0][7:0] leaf_index;
  logic            node_request;
  logic            node_write;
  logic [10:0]     node_address;
  logic [38:0]     node_wdata;
  logic            node_grant;
  logic            node_rdata_valid;
  logic [38:0]     node_rdata;
  logic            tree_busy;

  sme_tree #(
    .CONTROL_PHASE(3)
  ) u_tree (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .header_valid    (header_valid),
    .header_key      (header_key),
    .header_partition(header_partition),
    .header_pop      (header_pop),
    .leaf_pop        (leaf_pop),
    .leaf_valid      (leaf_valid),
    .leaf_index      (leaf_index),
    .node_request    (node_request),
    .node_write      (node_write),
    .node_address    (node_address),
    .node_wdata      (node_wdata),
    .node_grant      (node_grant),
    .node_rdata_valid(node_rdata_valid),
    .node_rdata      (node_rdata),
    .busy            (tree_busy)
  );

  // FEEDERS
  logic [3:0]       rule_loaded;
  logic [3:0]       launch;
  logic [3:0][7:0]  launch_context;
  logic [3:0][14:0] launch_sequence;
  logic [3:0]       hits_taken;
  logic [3:0]       inside_packet;
  logic [3:0]       holds_packet;
  logic [3:0]       slot_valid;
  logic [3:0]       slot_first;
  logic [3:0]       slot_last;
  logic [3:0]       slot_lane1;
  logic [63:0]      slot_data;
  logic [23:0]      slot_flow;

  for (genvar k = 0; k < 4; k++) begin : g_feeder
    sme_feeder #(
      .CONTROL_PHASE(k)
    ) u_feeder (
      .clk            (clk),
      .rst_n          (core_rst_sync_n),
      .pause          (pause[k]),
      .start_valid    (start_valid[k]),
      .start_context  (start_context[k]),
      .start_sequence (start_sequence[k]),
      .start_pop      (start_pop[k]),
      .end_valid      (end_valid[k]),
      .end_pointer    (end_pointer[k]),
      .end_last_byte  (end_last_byte[k]),
      .end_pop        (end_pop[k]),
      .write_pointer  (write_pointer[k]),
      .read_pointer   (read_pointer[k]),
      .read_enable    (read_enable[k]),
      .read_data      (read_data[k]),
      .rule_loaded    (rule_loaded[k]),
      .launch         (launch[k]),
      .launch_context (launch_context[k]),
      .launch_sequence(launch_sequence[k]),
      .hits_taken     (hits_taken[k]),
      .inside_packet  (inside_packet[k]),
      .holds_packet   (holds_packet[k]),
      .first_pair_sent(first_pair_sent[k]),
      .slot_valid     (slot_valid[k]),
      .slot_first     (slot_first[k]),
      .slot_last      (slot_last[k]),
      .slot_lane1     (slot_lane1[k]),
      .slot_data      (slot_data[16 * k +: 16]),
      .slot_flow      (slot_flow[6 * k +: 6])
    );
  end

  assign leaf_pop = launch;

  // RULE TABLE
  logic [3:0]         rule_release;
  logic [3:0][255:0]  rule_vector;
  logic [3:0][7:0]    rule_context;
  logic [3:0][14:0]   rule_sequence;
  logic [3:0][7:0]    rule_age;
  logic               table_request;
  logic               table_write;
  logic [7:0]         table_address;
  logic [255:0]       table_wdata;
  logic               table_grant;
  logic               table_rdata_valid;
  logic [255:0]       table_rdata;

  sme_rules #(
    .CONTROL_PHASE(3)
  ) u_rules (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .test_mode        (test_mode),
    .leaf_valid       (leaf_valid),
    .leaf_index       (leaf_index),
    .load_permit      (~pause | inside_packet),
    .launch           (launch),
    .launch_context   (launch_context),
    .launch_sequence  (launch_sequence),
    .rule_loaded      (rule_loaded),
    .rule_release     (rule_release),
    .rule_vector      (rule_vector),
    .rule_context     (rule_context),
    .rule_sequence    (rule_sequence),
    .rule_age         (rule_age),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_grant      (table_grant),
    .table_rdata_valid(table_rdata_valid),
    .table_rdata      (table_rdata)
  );

  // VERDICT
  logic [3:0]        hit_valid;
  logic [1023:0]     hit_vector;
  logic              latency_clear;
  logic [7:0]        latency_max;

  sme_verdict #(
    .CONTROL_PHASE(1)
  ) u_verdict (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .hit_valid    (hit_valid),
    .hit_vector   (hit_vector),
    .rule_vector  (rule_vector),
    .rule_context (rule_context),
    .rule_sequence(rule_sequence),
    .rule_age     (rule_age),
    .rule_release (rule_release),
    .hits_taken   (hits_taken),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data (verdict_data),
    .latency_clear(latency_clear),
    .latency_max  (latency_max)
  );

  // CONFIGURATION
  logic        request_toggle;
  logic [16:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [13:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_sel;
  logic        rsp_ack;
  logic [31:0] rsp_rdata;

  sme_ahb u_ahb (
    .clk               (fabric_phase_clk),
    .rst_n             (fabric_rst_sync_n),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .hrdata            (ahb_hrdata),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .core_ready        (core_ready)
  );

  sme_core_regs #(
    .N_GROUPS     (N_GROUPS),
    .CONTROL_PHASE(2),
    .BUS_PHASE    (0)
  ) u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_sync_n),
    .fabric_rst_n      (fabric_rst_sync_n),
    .partitions_ready  (partitions_ready_q),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .core_ready        (core_ready),
    .pause             (pause),
    .holds_packet      (holds_packet),
    .header_idle       (header_idle),
    .tree_busy         (tree_busy),
    .latency_max       (latency_max),
    .latency_clear     (latency_clear),
    .key_offset        (key_offset),
    .node_request      (node_request),
    .node_write        (node_write),
    .node_address      (node_address),
    .node_wdata        (node_wdata),
    .node_grant        (node_grant),
    .node_rdata_valid  (node_rdata_valid),
    .node_rdata        (node_rdata),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_grant       (table_grant),
    .table_rdata_valid (table_rdata_valid),
    .table_rdata       (table_rdata),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_sel           (cfg_sel),
    .rsp_ack           (rsp_ack),
    .rsp_rdata         (rsp_rdata)
  );

  // PAUSE SLOTS
  logic [3:0] pause_west_q;

  always_ff @(posedge clk[3]) begin
    if (!core_rst_sync_n) begin
      pause_west_q <= '0;
    end else begin
      pause_west_q <= pause;
    end
  end

  // PARTITIONS
  // Slot k of every eastward bus is partition k's, and hit slot k returns partition k's hits.
  logic          rst_0_n;
  logic [2:0]    feed_valid_0;
  logic [2:0]    feed_first_0;
  logic [2:0]    feed_last_0;
  logic [2:0]    feed_lane1_0;
  logic [47:0]   feed_data_0;
  logic [17:0]   feed_flow_0;
  logic [2:0]    pause_0;
  logic          cfg_req_0;
  logic          cfg_write_0;
  logic [13:0]   cfg_addr_0;
  logic [31:0]   cfg_wdata_0;
  logic [2:0]    cfg_sel_0;
  logic          rst_1_n;
  logic [2:0]    feed_valid_1;
  logic [2:0]    feed_first_1;
  logic [2:0]    feed_last_1;
  logic [2:0]    feed_lane1_1;
  logic [47:0]   feed_data_1;
  logic [17:0]   feed_flow_1;
  logic [2:0]    pause_1;
  logic          cfg_req_1;
  logic          cfg_write_1;
  logic [13:0]   cfg_addr_1;
  logic [31:0]   cfg_wdata_1;
  logic [2:0]    cfg_sel_1;
  logic          rst_2_n;
  logic [2:0]    feed_valid_2;
  logic [2:0]    feed_first_2;
  logic [2:0]    feed_last_2;
  logic [2:0]    feed_lane1_2;
  logic [47:0]   feed_data_2;
  logic [17:0]   feed_flow_2;
  logic [2:0]    pause_2;
  logic          cfg_req_2;
  logic          cfg_write_2;
  logic [13:0]   cfg_addr_2;
  logic [31:0]   cfg_wdata_2;
  logic [2:0]    cfg_sel_2;
  logic          done_1;
  logic          rsp_ack_1;
  logic [31:0]   rsp_rdata_1;
  logic [2:0]    hit_valid_1;
  logic [767:0]  hit_vec_1;
  logic          hit_valid_unused_1;
  logic [255:0]  hit_vec_unused_1;
  logic          done_2;
  logic          rsp_ack_2;
  logic [31:0]   rsp_rdata_2;
  logic [2:0]    hit_valid_2;
  logic [767:0]  hit_vec_2;
  logic          hit_valid_unused_2;
  logic [255:0]  hit_vec_unused_2;
  logic          done_3;
  logic          rsp_ack_3;
  logic [31:0]   rsp_rdata_3;
  logic [2:0]    hit_valid_3;
  logic [767:0]  hit_vec_3;
  logic          hit_valid_unused_3;
  logic [255:0]  hit_vec_unused_3;
  logic          rst_unused_n;
  logic [2:0]    feed_valid_unused;
  logic [2:0]    feed_first_unused;
  logic [2:0]    feed_last_unused;
  logic [2:0]    feed_lane1_unused;
  logic [47:0]   feed_data_unused;
  logic [17:0]   feed_flow_unused;
  logic [2:0]    pause_unused;
  logic          cfg_req_unused;
  logic          cfg_write_unused;
  logic [13:0]   cfg_addr_unused;
  logic [31:0]   cfg_wdata_unused;
  logic [2:0]    cfg_sel_unused;

  sme_partition u_part0 (
    .core_clk       (core_clk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:8]),
    .scan_out       (scan_out[23:8]),
    .rst_west_n     (core_reset_q),
    .rst_east_n     (rst_0_n),
    .done_east      (done_1),
    .done_west      (done_west),
    .feed_west_valid(slot_valid),
    .feed_west_first(slot_first),
    .feed_west_last (slot_last),
    .feed_west_lane1(slot_lane1),
    .feed_west_data (slot_data),
    .feed_west_flow (slot_flow),
    .feed_east_valid(feed_valid_0),
    .feed_east_first(feed_first_0),
    .feed_east_last (feed_last_0),
    .feed_east_lane1(feed_lane1_0),
    .feed_east_data (feed_data_0),
    .feed_east_flow (feed_flow_0),
    .pause_west     (pause_west_q),
    .pause_east     (pause_0),
    .cfg_west_req   (cfg_req),
    .cfg_west_write (cfg_write),
    .cfg_west_addr  (cfg_addr),
    .cfg_west_wdata (cfg_wdata),
    .cfg_west_sel   (cfg_sel),
    .cfg_east_req   (cfg_req_0),
    .cfg_east_write (cfg_write_0),
    .cfg_east_addr  (cfg_addr_0),
    .cfg_east_wdata (cfg_wdata_0),
    .cfg_east_sel   (cfg_sel_0),
    .rsp_east_ack   (rsp_ack_1),
    .rsp_east_rdata (rsp_rdata_1),
    .rsp_west_ack   (rsp_ack),
    .rsp_west_rdata (rsp_rdata),
    .hit_east_valid (hit_valid_1),
    .hit_east_vec   (hit_vec_1),
    .hit_west_valid (hit_valid),
    .hit_west_vec   (hit_vector)
  );

  sme_partition u_part1 (
    .core_clk       (core_clk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:24]),
    .scan_out       (scan_out[39:24]),
    .rst_west_n     (rst_0_n),
    .rst_east_n     (rst_1_n),
    .done_east      (done_2),
    .done_west      (done_1),
    .feed_west_valid({1'b0, feed_valid_0}),
    .feed_west_first({1'b0, feed_first_0}),
    .feed_west_last ({1'b0, feed_last_0}),
    .feed_west_lane1({1'b0, feed_lane1_0}),
    .feed_west_data ({16'd0, feed_data_0}),
    .feed_west_flow ({6'd0, feed_flow_0}),
    .feed_east_valid(feed_valid_1),
    .feed_east_first(feed_first_1),
    .feed_east_last (feed_last_1),
    .feed_east_lane1(feed_lane1_1),
    .feed_east_data (feed_data_1),
    .feed_east_flow (feed_flow_1),
    .pause_west     ({1'b0, pause_0}),
    .pause_east     (pause_1),
    .cfg_west_req   (cfg_req_0),
    .cfg_west_write (cfg_write_0),
    .cfg_west_addr  (cfg_addr_0),
    .cfg_west_wdata (cfg_wdata_0),
    .cfg_west_sel   ({1'b0, cfg_sel_0}),
    .cfg_east_req   (cfg_req_1),
    .cfg_east_write (cfg_write_1),
    .cfg_east_addr  (cfg_addr_1),
    .cfg_east_wdata (cfg_wdata_1),
    .cfg_east_sel   (cfg_sel_1),
    .rsp_east_ack   (rsp_ack_2),
    .rsp_east_rdata (rsp_rdata_2),
    .rsp_west_ack   (rsp_ack_1),
    .rsp_west_rdata (rsp_rdata_1),
    .hit_east_valid (hit_valid_2),
    .hit_east_vec   (hit_vec_2),
    .hit_west_valid ({hit_valid_unused_1, hit_valid_1}),
    .hit_west_vec   ({hit_vec_unused_1, hit_vec_1})
  );

  sme_partition u_part2 (
    .core_clk       (core_clk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:40]),
    .scan_out       (scan_out[55:40]),
    .rst_west_n     (rst_1_n),
    .rst_east_n     (rst_2_n),
    .done_east      (done_3),
    .done_west      (done_2),
    .feed_west_valid({1'b0, feed_valid_1}),
    .feed_west_first({1'b0, feed_first_1}),
    .feed_west_last ({1'b0, feed_last_1}),
    .feed_west_lane1({1'b0, feed_lane1_1}),
    .feed_west_data ({16'd0, feed_data_1}),
    .feed_west_flow ({6'd0, feed_flow_1}),
    .feed_east_valid(feed_valid_2),
    .feed_east_first(feed_first_2),
    .feed_east_last (feed_last_2),
    .feed_east_lane1(feed_lane1_2),
    .feed_east_data (feed_data_2),
    .feed_east_flow (feed_flow_2),
    .pause_west     ({1'b0, pause_1}),
    .pause_east     (pause_2),
    .cfg_west_req   (cfg_req_1),
    .cfg_west_write (cfg_write_1),
    .cfg_west_addr  (cfg_addr_1),
    .cfg_west_wdata (cfg_wdata_1),
    .cfg_west_sel   ({1'b0, cfg_sel_1}),
    .cfg_east_req   (cfg_req_2),
    .cfg_east_write (cfg_write_2),
    .cfg_east_addr  (cfg_addr_2),
    .cfg_east_wdata (cfg_wdata_2),
    .cfg_east_sel   (cfg_sel_2),
    .rsp_east_ack   (rsp_ack_3),
    .rsp_east_rdata (rsp_rdata_3),
    .rsp_west_ack   (rsp_ack_2),
    .rsp_west_rdata (rsp_rdata_2),
    .hit_east_valid (hit_valid_3),
    .hit_east_vec   (hit_vec_3),
    .hit_west_valid ({hit_valid_unused_2, hit_valid_2}),
    .hit_west_vec   ({hit_vec_unused_2, hit_vec_2})
  );

  sme_partition u_part3 (
    .core_clk       (core_clk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:56]),
    .scan_out       (scan_out[71:56]),
    .rst_west_n     (rst_2_n),
    .rst_east_n     (rst_unused_n),
    .done_east      (1'b1),
    .done_west      (done_3),
    .feed_west_valid({1'b0, feed_valid_2}),
    .feed_west_first({1'b0, feed_first_2}),
    .feed_west_last ({1'b0, feed_last_2}),
    .feed_west_lane1({1'b0, feed_lane1_2}),
    .feed_west_data ({16'd0, feed_data_2}),
    .feed_west_flow ({6'd0, feed_flow_2}),
    .feed_east_valid(feed_valid_unused),
    .feed_east_first(feed_first_unused),
    .feed_east_last (feed_last_unused),
    .feed_east_lane1(feed_lane1_unused),
    .feed_east_data (feed_data_unused),
    .feed_east_flow (feed_flow_unused),
    .pause_west     ({1'b0, pause_2}),
    .pause_east     (pause_unused),
    .cfg_west_req   (cfg_req_2),
    .cfg_west_write (cfg_write_2),
    .cfg_west_addr  (cfg_addr_2),
    .cfg_west_wdata (cfg_wdata_2),
    .cfg_west_sel   ({1'b0, cfg_sel_2}),
    .cfg_east_req   (cfg_req_unused),
    .cfg_east_write (cfg_write_unused),
    .cfg_east_addr  (cfg_addr_unused),
    .cfg_east_wdata (cfg_wdata_unused),
    .cfg_east_sel   (cfg_sel_unused),
    .rsp_east_ack   (1'b0),
    .rsp_east_rdata (32'd0),
    .rsp_west_ack   (rsp_ack_3),
    .rsp_west_rdata (rsp_rdata_3),
    .hit_east_valid (3'd0),
    .hit_east_vec   (768'd0),
    .hit_west_valid ({hit_valid_unused_3, hit_valid_3}),
    .hit_west_vec   ({hit_vec_unused_3, hit_vec_3})
  );

  // The top's own chains are stitched in the layout.
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in[7:0];
  assign scan_out[7:0] = 8'd0;

endmodule
