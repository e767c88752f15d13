`timescale 1ns / 1ps

module sme_tb;

  import sme_model_pkg::*;

  localparam realtime DRIVE = 0.1;
  localparam int      MAX_ERRORS = 5;
  localparam int      N_ALPHABET = 8;
  localparam int      N_TEST_FLOWS = 4;
  localparam int      N_CLASSES_USED = 4;
  localparam int      LOAD_FRAMES = 300;
  localparam int      LOAD_LEAD_FRAMES = 40;
  localparam int      LOAD_WINDOW_FRAMES = 252;
  localparam int      N_LOAD_RULES = 8;
  localparam int      N_LOAD_CLASSES = 16;
  localparam int      FRAME_LEAD_ROUNDS = 2;
  localparam int      FRAME_WINDOW_ROUNDS = 2;
  localparam int      FRAME_ROUNDS = FRAME_LEAD_ROUNDS + FRAME_WINDOW_ROUNDS;
  localparam int      N_RANDOM_SIZES = 2;
  localparam int      HELD_LENGTH = 8;

  // Pause pulses, in core cycles. The PAUSE writes start PULSE_LAUNCH cycles
  // after an aligned edge, and the first packet's beat is offered a lead of
  // some cycles before them. In partition 0 the pause then reaches the groups
  // lead + 3 cycles after that packet's first pair enters P1, and the
  // packet's write-back comes 25 cycles after its first pair, so the leads
  // from -3 to 22 start the pause at each cycle in between.
  localparam int      PULSE_PARTITION = 0;
  localparam int      PULSE_LAUNCH = 40;
  localparam int      PULSE_LEAD = 20;
  localparam int      PULSE_LEAD_FIRST = -3;
  localparam int      PULSE_LEAD_LAST = 22;
  localparam int      PULSE_HOLD = 80;

  // Minimum reset lengths, in edges of each clock
  localparam int      CORE_RESET_CORE = 16;
  localparam int      CORE_RESET_FABRIC = 6;
  localparam int      FABRIC_RESET_FABRIC = 6;
  localparam int      FABRIC_RESET_CORE = 10;

  // RUN SETTINGS
  string   test_name;
  int      seed;
  real     core_period;
  realtime core_drive;
  real     fabric_period;
  real     fabric_phase;
  longint  watchdog_ns;

  int      errors;
  longint  cycle;

  sme_model model;

  // CLOCKS AND RESETS
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // PACKET STREAM
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [7:0]  s_axis_tuser;

  // VERDICTS
  logic        verdict_valid;
  logic        verdict_ready;
  logic [31:0] verdict_data;

  // CONFIGURATION
  logic        ahb_hsel;
  logic [18:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // SCAN
  logic        test_mode;
  logic        scan_en;
  logic        shift_clk0;
  logic        shift_clk1;
  logic        shift_clk2;
  logic        shift_clk3;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  sme_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .shift_clk0    (shift_clk0),
    .shift_clk1    (shift_clk1),
    .shift_clk2    (shift_clk2),
    .shift_clk3    (shift_clk3),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t ps: %s", $realtime * 1000, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t ps: %s", $realtime * 1000, message);
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  // RANDOM HELPERS
  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Roughly the given share of ones, from sums and products of random words.
  function automatic bit [31:0] random_word(int percent);
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] d;
    a = $urandom;
    b = $urandom;
    c = $urandom;
    d = $urandom;
    if (percent >= 75) return a | b;
    if (percent >= 56) return (a | b) & (c | d);
    if (percent >= 44) return a;
    if (percent >= 31) return a & (b | c);
    if (percent >= 19) return a & b;
    if (percent >= 9) return a & b & c;
    return a & b & c & d;
  endfunction

  // TRAFFIC SETTINGS
  // The bench procedures change these between waits; they are kept in an
  // object because plain variables written from class methods can be
  // optimised away by the simulator when only calls separate the writes.
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  class traffic_settings;
    bit          traffic_on;
    int          traffic_percent;
    int          long_percent;
    int          valid_percent;
    ready_mode_t ready_mode;
    int          ready_percent;
    bit          stop_reads;
    bit          watch_stream;
    bit          count_partial;
    realtime     reset_asserted;
    bit          core_clock_on;
    bit          fabric_clock_on;

    function new();
      traffic_on      = 1'b0;
      traffic_percent = 100;
      long_percent    = 5;
      valid_percent   = 100;
      ready_mode      = READY_HIGH;
      ready_percent   = 50;
      stop_reads      = 1'b0;
      watch_stream    = 1'b0;
      count_partial   = 1'b0;
      reset_asserted  = 0;
      core_clock_on   = 1'b1;
      fabric_clock_on = 1'b1;
    endfunction
  endclass

  traffic_settings knobs = new();

  // CLOCK GENERATION
  // Fabric edges start 0.37 ns in, so they never meet a core edge. A stopped
  // clock falls at its next half period and restarts on the same grid. The
  // stream and verdict_ready change at the falling core edge, because every
  // instant with an event costs the simulator a pass over the whole slice.
  initial begin
    core_period = 0.64;
    void'($value$plusargs("period_ns=%f", core_period));
    core_drive = core_period / 2.0;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = knobs.core_clock_on ? ~core_clk : 1'b0;
    end
  end

  initial begin
    fabric_period = 1.0;
    fabric_phase  = 0.37;
    fabric_clk    = 1'b0;
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = knobs.fabric_clock_on ? ~fabric_clk : 1'b0;
    end
  end

  // ===========================================================================
  // PACKET STREAM DRIVER
  // ===========================================================================

  typedef struct {
    byte_queue_t bytes;
    bit [7:0]    packet_context;
    int          gap;
  } packet_t;

  packet_t send_queue[$];

  typedef longint group_sum_t[N_GROUPS];
  bit      driver_busy;
  bit      uncertain[N_PARTITIONS][N_FLOWS];   // flows whose state a core reset left open

  function automatic bit [7:0] garbage_byte();
    return 8'($urandom);
  endfunction

  task automatic drive_idle_beat();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {$urandom, $urandom};
    s_axis_tkeep  = 8'($urandom);
    s_axis_tlast  = 1'($urandom);
    s_axis_tuser  = 8'($urandom);
  endtask

  initial begin : stream_driver
    packet_t current;
    int      beat;
    int      beats;
    int      gap;
    int      count;
    bit      accepted;

    driver_busy   = 1'b0;
    beat          = 0;
    beats         = 0;
    gap           = 0;
    drive_idle_beat();

    forever begin
      @(posedge core_clk);

      if (!core_rst_n) begin
        driver_busy = 1'b0;
        #core_drive;
        drive_idle_beat();
        continue;
      end

      accepted = s_axis_tvalid && s_axis_tready === 1'b1;
      if (accepted) begin
        beat++;
        if (beat == beats) begin
          driver_busy = 1'b0;
        end
      end

      #core_drive;

      // AXI4-Stream: a presented beat stays until it is taken.
      if (s_axis_tvalid && !accepted) begin
        continue;
      end

      // A packet queued before a core reset for a flow that the reset left
      // uncertain is dropped, because its starting state is not defined and
      // the flow is rewritten once the partitions are paused.
      while (!driver_busy && send_queue.size() > 0 &&
             uncertain[send_queue[0].packet_context[7:6]][send_queue[0].packet_context[5:0]]) begin
        void'(send_queue.pop_front());
      end

      if (!driver_busy && send_queue.size() > 0 && core_rst_n) begin
        current     = send_queue.pop_front();
        driver_busy = 1'b1;
        beat        = 0;
        beats       = (current.bytes.size() + 7) / 8;
        gap         = current.gap;
      end

      if (!driver_busy || !core_rst_n) begin
        drive_idle_beat();
        continue;
      end

      if (beat == 0 && gap > 0) begin
        gap--;
        drive_idle_beat();
        continue;
      end

      if (!chance(knobs.valid_percent)) begin
        drive_idle_beat();
        continue;
      end

      count = current.bytes.size() - 8 * beat;
      if (count > 8) begin
        count = 8;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tlast  = (beat == beats - 1);
      s_axis_tkeep  = 8'((16'd1 << count) - 1);
      s_axis_tuser  = (beat == 0) ? current.packet_context : garbage_byte();
      for (int i = 0; i < 8; i++) begin
        s_axis_tdata[8 * i +: 8] = (i < count) ? current.bytes[8 * beat + i] : garbage_byte();
      end
    end
  end

  task automatic send(byte_queue_t bytes, bit [7:0] packet_context, int gap = 0);
    packet_t p;
    p.bytes   = bytes;
    p.packet_context = packet_context;
    p.gap     = gap;
    send_queue.push_back(p);
  endtask

  // ===========================================================================
  // STREAM MONITOR AND EXPECTED VERDICTS
  // ===========================================================================

  bit [31:0]   expected[int];
  int          pending[N_PARTITIONS][$];
  longint      first_cycle[int];
  realtime     first_time[int];
  longint      last_cycle[int];
  longint      verdict_cycle[int];
  longint      present_cycle[int];
  int          length_of[int];
  group_sum_t  partial_set[int];
  group_sum_t  partial_change[int];
  bit [63:0]   classes_of[int];
  int          leaf_level[int];
  bit [14:0]   next_sequence;
  bit          receiving;
  bit [7:0]    rx_context;
  bit [14:0]   rx_sequence;
  byte_queue_t rx_bytes;
  longint      accepted_bytes;
  int          accepted_packets;
  int          verdicts_seen;
  int          matches_seen;
  bit          rule_seen[N_RULES];
  bit          tready_seen_high;
  longint      first_tready_cycle;
  longint      release_cycle;

  function automatic void lose_pending();
    foreach (expected[s]) begin
      bit [31:0] v;
      v = expected[s];
      uncertain[v[22:21]][v[20:15]] = 1'b1;
    end
    expected.delete();
    foreach (pending[k]) begin
      pending[k].delete();
    end
  endfunction

  always @(posedge core_clk) begin : stream_monitor
    bit [7:0] keep;
    int       count;

    if (!core_rst_n) begin
      if (receiving) begin
        uncertain[rx_context[7:6]][rx_context[5:0]] = 1'b1;
      end
      receiving = 1'b0;
      lose_pending();
      next_sequence    = '0;
      tready_seen_high = 1'b0;
      release_cycle    = cycle + 1;
    end else begin
      if (s_axis_tready === 1'b1 && !tready_seen_high) begin
        tready_seen_high   = 1'b1;
        first_tready_cycle = cycle;
        if (cycle - release_cycle > 24) begin
          fail($sformatf("s_axis_tready rose %0d core cycles after the core reset, 24 are allowed",
                         cycle - release_cycle));
        end
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (!receiving) begin
          receiving   = 1'b1;
          rx_context  = s_axis_tuser;
          rx_sequence = next_sequence;
          next_sequence++;
          rx_bytes.delete();
          first_cycle[rx_sequence] = cycle;
          first_time[rx_sequence]  = $realtime;
        end
        keep  = s_axis_tkeep;
        count = 0;
        while (count < 8 && keep[count]) begin
          count++;
        end
        for (int i = 0; i < count; i++) begin
          rx_bytes.push_back(s_axis_tdata[8 * i +: 8]);
        end
        accepted_bytes += count;
        if (s_axis_tlast) begin
          verdict_t     v;
          group_state_t flow_state;
          if (knobs.count_partial) begin
            bit [63:0]  seen;
            group_sum_t set_bits;
            group_sum_t changed_bits;
            model.get_state(rx_context[7:6], rx_context[5:0], flow_state);
            model.pair_activity(rx_context[7:6], rx_bytes, flow_state, set_bits, changed_bits);
            partial_set[rx_sequence]    = set_bits;
            partial_change[rx_sequence] = changed_bits;
            seen = '0;
            foreach (rx_bytes[i]) seen[model.class_of[rx_context[7:6]][rx_bytes[i]]] = 1'b1;
            classes_of[rx_sequence] = seen;
          end
          v = model.judge(rx_bytes, rx_context, rx_sequence);
          leaf_level[rx_sequence] = model.last_level;
          expected[rx_sequence] = pack_verdict(v);
          pending[rx_context[7:6]].push_back(rx_sequence);
          last_cycle[rx_sequence] = cycle;
          length_of[rx_sequence]  = rx_bytes.size();
          accepted_packets++;
          receiving = 1'b0;
        end
      end
    end
  end

  // STREAM HOLDS
  // Cycles out of reset with s_axis_tready or s_axis_tvalid low, while a
  // test watches the stream.
  longint held_cycles[$];
  longint idle_cycles[$];

  always @(posedge core_clk) begin : hold_monitor
    if (core_rst_n && knobs.watch_stream) begin
      if (s_axis_tready !== 1'b1) held_cycles.push_back(cycle);
      if (s_axis_tvalid !== 1'b1) idle_cycles.push_back(cycle);
    end
  end

  function automatic longint first_between(longint cycles[$], longint from, longint to);
    foreach (cycles[i]) begin
      if (cycles[i] >= from && cycles[i] < to) return cycles[i];
    end
    return -1;
  endfunction

  // ===========================================================================
  // VERDICT SINK AND CHECKS
  // ===========================================================================

  bit          last_verdict_valid;
  bit          last_verdict_ready;
  bit [31:0]   last_verdict_data;
  bit          last_core_rst_n;
  int          core_reset_edges;
  longint      port_latency_max;

  initial begin : verdict_ready_driver
    verdict_ready = 1'b1;
    forever begin
      @(posedge core_clk);
      #core_drive;
      case (knobs.ready_mode)
        READY_HIGH:   verdict_ready = 1'b1;
        READY_LOW:    verdict_ready = 1'b0;
        READY_RANDOM: verdict_ready = chance(knobs.ready_percent);
        default:      verdict_ready = 1'b1;
      endcase
    end
  end

  function automatic void take_verdict(bit [31:0] data);
    int        s;
    int        partition;
    bit [31:0] want;

    s = data[14:0];
    if (!expected.exists(s)) begin
      fail($sformatf("verdict %08h has sequence %0d, which no accepted packet is waiting for", data, s));
      return;
    end
    want      = expected[s];
    partition = want[22:21];
    if (data !== want) begin
      fail($sformatf("verdict of packet %0d is %08h (match %0d rule %0d context %02h), expected %08h (match %0d rule %0d context %02h)",
                     s, data, data[31], data[30:23], data[22:15], want, want[31], want[30:23], want[22:15]));
    end
    if (pending[partition].size() == 0 || pending[partition][0] != s) begin
      fail($sformatf("verdict of packet %0d leaves partition %0d out of order (oldest waiting is %0d)",
                     s, partition, pending[partition].size() ? pending[partition][0] : -1));
      foreach (pending[partition][i]) begin
        if (pending[partition][i] == s) begin
          pending[partition].delete(i);
          break;
        end
      end
    end else begin
      void'(pending[partition].pop_front());
    end
    expected.delete(s);
    verdict_cycle[s] = cycle;
    verdicts_seen++;
    if (data[31]) begin
      matches_seen++;
      rule_seen[data[30:23]] = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin : verdict_monitor
    if (!core_rst_n) begin
      core_reset_edges++;
      port_latency_max = 0;
      if (core_reset_edges >= 2) begin
        if (verdict_valid !== 1'b0) begin
          fail("verdict_valid is not low during a core reset");
        end
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready is not low during a core reset");
        end
      end
      last_verdict_valid = 1'b0;
    end else begin
      core_reset_edges = 0;
      if (last_core_rst_n && last_verdict_valid && !last_verdict_ready) begin
        if (verdict_valid !== 1'b1) begin
          fail($sformatf("verdict_valid fell before verdict %08h was taken", last_verdict_data));
        end else if (verdict_data !== last_verdict_data) begin
          fail($sformatf("verdict_data changed from %08h to %08h before it was taken", last_verdict_data, verdict_data));
        end
      end
      // A verdict presented for the first time bounds LAT_MAX from above,
      // because its last pair entered the partition after its last beat.
      if (verdict_valid === 1'b1 && !(last_core_rst_n && last_verdict_valid && !last_verdict_ready)) begin
        if (last_cycle.exists(verdict_data[14:0]) && expected.exists(verdict_data[14:0])) begin
          present_cycle[verdict_data[14:0]] = cycle;
          if (cycle - last_cycle[verdict_data[14:0]] > port_latency_max) begin
            port_latency_max = cycle - last_cycle[verdict_data[14:0]];
          end
        end
      end
      if (verdict_valid === 1'b1 && verdict_ready) begin
        take_verdict(verdict_data);
      end
      if (verdict_valid !== 1'b0 && verdict_valid !== 1'b1) begin
        fail("verdict_valid is unknown");
      end
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready is unknown");
      end
      last_verdict_valid = (verdict_valid === 1'b1);
    end
    last_verdict_ready = verdict_ready;
    last_verdict_data  = verdict_data;
    last_core_rst_n    = core_rst_n;
  end

  // The driver changes its inputs at the falling edge, so a change of
  // s_axis_tready away from a rising core edge means a path from the inputs.
  realtime core_edge_time;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(s_axis_tready) begin
    if (core_rst_n && $realtime > 0 && $realtime - core_edge_time > 0.001 && $realtime - core_edge_time < core_period - 0.001) begin
      fail($sformatf("s_axis_tready changed %0.3f ns after a core edge", $realtime - core_edge_time));
    end
  end

  // ===========================================================================
  // AHB MASTER
  // ===========================================================================

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;
  localparam bit [2:0] HSIZE_WORD    = 3'b010;

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [18:0] address;
    bit [31:0] wdata;
    bit        done;
    bit        error;
    bit [31:0] rdata;
    int        waits;
    realtime   start_time;
    realtime   end_time;
  } ahb_t;

  ahb_t    ahb_list[$];
  int      ahb_bounded_max;
  int      ahb_after_reset_max;
  bit      ahb_through_reset;
  bit      data_phase_ours;
  int      ahb_transfers;
  int      ahb_min_waits;
  int      ahb_max_waits;
  realtime ahb_address_time;

  assign ahb_hready = data_phase_ours ? ahb_hreadyout : 1'b1;

  task automatic drive_ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 19'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize  = 3'($urandom);
  endtask

  task automatic drive_ahb_address(ahb_t t);
    ahb_hsel   = t.select;
    ahb_htrans = t.trans;
    ahb_haddr  = t.address;
    ahb_hwrite = t.write;
    ahb_hsize  = t.size;
    ahb_address_time = $realtime;
  endtask

  // Wait states that the interface note allows an OKAY transfer, or -1 for
  // the rule and node tables, whose shared ports can add more.
  function automatic int stated_waits(bit [18:0] address);
    place_t p;
    p = decode(address);
    if (p.area inside {AREA_RULE, AREA_NODE}) return -1;
    if (p.partition < 0) return 12;
    return 12 + int'($ceil((2 * p.partition + 1) * core_period / fabric_period));
  endfunction

  // First transfer after a fabric reset
  localparam int AFTER_FABRIC_RESET_WAITS = 12;

  bit      fabric_was_reset;
  bit      first_after_fabric_reset;
  realtime fabric_release_time;

  // The release is taken at the first fabric edge that samples
  // fabric_rst_n high, because a transfer driven before that edge is
  // sampled while the slave is still in reset.
  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      fabric_was_reset         = 1'b1;
      first_after_fabric_reset = 1'b0;
    end else if (fabric_was_reset) begin
      fabric_was_reset         = 1'b0;
      first_after_fabric_reset = 1'b1;
      fabric_release_time      = $realtime;
    end
  end

  // The allowance goes to the first transfer whose address phase is driven
  // after the release, whatever its response. Transfers ignored during the
  // reset do not take it.
  function automatic int reset_allowance(ahb_t t);
    if (!first_after_fabric_reset || t.start_time <= fabric_release_time) return 0;
    first_after_fabric_reset = 1'b0;
    return AFTER_FABRIC_RESET_WAITS;
  endfunction

  // Runs ahb_list with each address phase overlapping the previous data
  // phase. A fabric reset ends the list, leaving the rest not done.
  task automatic ahb_run(bit align = 1'b1);
    int address_index;
    int data_index;
    int limit;

    foreach (ahb_list[i]) begin
      ahb_list[i].done  = 1'b0;
      ahb_list[i].error = 1'b0;
      ahb_list[i].waits = 0;
    end

    if (align) begin
      @(posedge fabric_clk);
      #DRIVE;
    end
    address_index = 0;
    data_index    = -1;
    if (ahb_list.size() > 0) begin
      drive_ahb_address(ahb_list[0]);
    end
    limit = 0;

    while (data_index >= 0 || address_index < ahb_list.size()) begin
      @(posedge fabric_clk);
      if (!fabric_rst_n && !ahb_through_reset) begin
        #DRIVE;
        drive_ahb_idle();
        data_phase_ours = 1'b0;
        ahb_hwdata      = $urandom;
        break;
      end
      if (ahb_hready) begin
        if (data_index >= 0) begin
          ahb_list[data_index].done     = 1'b1;
          ahb_list[data_index].error    = ahb_hresp;
          ahb_list[data_index].rdata    = ahb_hrdata;
          ahb_list[data_index].end_time = $realtime;
          if (ahb_list[data_index].select && ahb_list[data_index].trans[1]) begin
            int bound;
            int extra;
            ahb_transfers++;
            if (ahb_list[data_index].waits < ahb_min_waits) ahb_min_waits = ahb_list[data_index].waits;
            if (ahb_list[data_index].waits > ahb_max_waits) ahb_max_waits = ahb_list[data_index].waits;
            bound = stated_waits(ahb_list[data_index].address);
            extra = reset_allowance(ahb_list[data_index]);
            if (extra > 0 && ahb_list[data_index].waits > ahb_after_reset_max) ahb_after_reset_max = ahb_list[data_index].waits;
            if (bound >= 0) bound += extra;
            if (!ahb_hresp && bound >= 0) begin
              if (ahb_list[data_index].waits > ahb_bounded_max) ahb_bounded_max = ahb_list[data_index].waits;
              if (ahb_list[data_index].waits > bound) begin
                fail($sformatf("%s %05h took %0d wait states, %0d are allowed", ahb_list[data_index].write ? "write" : "read",
                               ahb_list[data_index].address, ahb_list[data_index].waits, bound));
              end
            end
          end
        end
        data_index = (address_index < ahb_list.size()) ? address_index : -1;
        if (data_index >= 0) begin
          ahb_list[data_index].start_time = ahb_address_time;
        end
        address_index++;
        limit = 0;
        #DRIVE;
        data_phase_ours = (data_index >= 0) && ahb_list[data_index].select;
        ahb_hwdata      = (data_index >= 0) ? ahb_list[data_index].wdata : $urandom;
        if (address_index < ahb_list.size()) begin
          drive_ahb_address(ahb_list[address_index]);
        end else begin
          drive_ahb_idle();
        end
      end else begin
        if (data_index >= 0) begin
          ahb_list[data_index].waits++;
        end
        limit++;
        if (limit > 400) begin
          fail($sformatf("AHB transfer to %05h has waited 400 fabric cycles", ahb_list[data_index].address));
          break;
        end
      end
    end
  endtask

  // Every transfer list runs in this one process, which keeps a single
  // copy of the master in the compiled bench.
  bit ahb_request;
  bit ahb_align;

  initial begin : ahb_master
    ahb_request = 1'b0;
    forever begin
      wait (ahb_request);
      ahb_run(ahb_align);
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_issue(bit align = 1'b1);
    if (ahb_request) begin
      fail("two bench processes drive the AHB master at once");
    end
    ahb_align   = align;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  // BULK CONFIGURATION
  bit [18:0] config_address[$];
  bit [31:0] config_data[$];

  // AHB RESPONSE CHECKS
  bit last_error_first;
  bit last_fabric_rst_n;
  int fabric_reset_edges;
  int fabric_release_edges;

  always @(posedge fabric_clk) begin : ahb_monitor
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      fabric_release_edges = 0;
    end else if (fabric_reset_edges > 0) begin
      fabric_release_edges++;
    end

    // From the edge after the reset takes effect until the slave leaves it.
    if ((!fabric_rst_n && fabric_reset_edges >= 2) || (fabric_rst_n && fabric_reset_edges > 0 && fabric_release_edges <= 2)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("during a fabric reset hreadyout is %b and hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
    if (fabric_rst_n && fabric_release_edges > 2) begin
      fabric_reset_edges = 0;
    end

    if (fabric_rst_n && last_fabric_rst_n && data_phase_ours) begin
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is unknown in a data phase");
      end
      if (last_error_first) begin
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) begin
          fail($sformatf("second cycle of ERROR has hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
        end
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      last_error_first = (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0);
    end else begin
      last_error_first = 1'b0;
    end
    last_fabric_rst_n = fabric_rst_n;
  end

  // ===========================================================================
  // RESETS
  // ===========================================================================

  // ===========================================================================
  // CONFIGURATION
  // ===========================================================================

  bit [7:0]  alphabet[N_ALPHABET];
  bit [5:0]  class_id[N_PARTITIONS][N_ALPHABET];
  int        class_list[N_PARTITIONS][$];
  int        flows[N_PARTITIONS][N_TEST_FLOWS];
  bit [7:0]  active_words[N_PARTITIONS][N_GROUPS];
  bit [7:0]  rule_words;
  int        leaves[$];
  bit        node_written[N_NODES];
  int        node_count;
  int        layout;
  bit [7:0]  load_values[$];
  int        load_classes[N_PARTITIONS][$];
  bit [63:0] load_class_set[N_PARTITIONS];
  int        load_rules[$];

  // ===========================================================================
  // TRAFFIC
  // ===========================================================================

  function automatic byte_queue_t random_bytes(int length);
    byte_queue_t bytes;
    for (int i = 0; i < length; i++) begin
      bytes.push_back(alphabet[random_range(0, N_ALPHABET - 1)]);
    end
    return bytes;
  endfunction

  function automatic bit in_alphabet(bit [7:0] value);
    foreach (alphabet[i]) begin
      if (alphabet[i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit [7:0] context_of(int partition, int flow);
    return {2'(partition), 6'(flow)};
  endfunction

  function automatic int random_flow(int partition, int avoid = -1);
    int flow;
    int tries;
    tries = 0;
    do begin
      flow = flows[partition][random_range(0, N_TEST_FLOWS - 1)];
      tries++;
    end while ((flow == avoid || uncertain[partition][flow]) && tries < 100);
    return flow;
  endfunction

  function automatic int random_length(int long_percent = 5);
    case (random_range(0, 9))
      0: return random_range(1, 8);
      1: return random_range(9, 16);
      2, 3: return random_range(17, 64);
      4: return 64;
      5, 6: return random_range(65, 200);
      default: return chance(long_percent) ? random_range(600, 2000) : random_range(1, 400);
    endcase
  endfunction


  initial begin : traffic_source
    forever begin
      @(posedge core_clk);
      if (knobs.traffic_on && core_rst_n && send_queue.size() < 3) begin
        int k;
        k = random_range(0, N_PARTITIONS - 1);
        send(random_bytes(random_length(knobs.long_percent)), context_of(k, random_flow(k)),
             chance(knobs.traffic_percent) ? 0 : random_range(1, 20));
      end
    end
  end

  // ===========================================================================
  // TESTS
  // ===========================================================================

  int transfer_cycles;
  realtime core_release_time;
  int telling_found;
  int telling_wanted;

  // ===========================================================================
  // BENCH PROCEDURES
  // ===========================================================================

  // The simulator takes assertion control only outside classes.
  task automatic set_assertions(bit on);
    if (on) begin
      $asserton(0, dut);
    end else begin
      $assertoff(0, dut);
    end
  endtask

  // The procedures are class methods so that each is compiled once, not
  // copied into every caller.
  class sme_bench;

    task automatic wait_sent();
      while (send_queue.size() > 0 || driver_busy) begin
        @(posedge core_clk);
      end
    endtask

    function automatic ahb_t ahb_transfer(bit [18:0] address, bit write, bit [31:0] wdata = 0,
                                          bit [2:0] size = HSIZE_WORD, bit [1:0] trans = HTRANS_NONSEQ,
                                          bit select = 1'b1);
      ahb_t t;
      t.select  = select;
      t.trans   = trans;
      t.write   = write;
      t.size    = size;
      t.address = address;
      t.wdata   = wdata;
      t.done    = 1'b0;
      t.error   = 1'b0;
      t.rdata   = '0;
      t.waits   = 0;
      return t;
    endfunction

    function automatic string transfer_name(ahb_t t);
      return $sformatf("%s %05h (size %0d)", t.write ? "write" : "read", t.address, t.size);
    endfunction

    // Checks one finished transfer against the expected response and read data.
    function automatic void check_transfer(ahb_t t, bit expect_error, bit check_data = 1'b0,
                                           bit [31:0] want = 0);
      if (!t.done) begin
        fail($sformatf("%s never ended", transfer_name(t)));
      end else if (t.error !== expect_error) begin
        fail($sformatf("%s ended with %s, expected %s", transfer_name(t), t.error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
      end else if (check_data && !expect_error && !model.defined(t.address)) begin
        fail($sformatf("the bench checks %05h, which it never wrote and whose contents are undefined", t.address));
      end else if (check_data && !t.error && t.rdata !== want) begin
        fail($sformatf("read %05h returned %08h, expected %08h", t.address, t.rdata, want));
      end
    endfunction

    task automatic ahb_single(ahb_t t, output ahb_t result, input bit align = 1'b1);
      ahb_list.delete();
      ahb_list.push_back(t);
      ahb_issue(align);
      result = ahb_list[0];
    endtask

    task automatic write_word(bit [18:0] address, bit [31:0] data, bit expect_error = 1'b0);
      ahb_t t;
      if (address == ADDR_LAT_MAX) port_latency_max = 0;
      ahb_single(ahb_transfer(address, 1'b1, data), t);
      check_transfer(t, expect_error);
      if (t.done && !t.error && !expect_error) begin
        model.write_word(address, data);
      end
    endtask

    task automatic read_word(bit [18:0] address, output bit [31:0] data, output bit error);
      ahb_t t;
      ahb_single(ahb_transfer(address, 1'b0), t);
      data  = t.rdata;
      error = t.error;
      if (!t.done) begin
        fail($sformatf("read %05h never ended", address));
      end
    endtask

    task automatic check_word(bit [18:0] address, bit [31:0] want, bit expect_error = 1'b0);
      ahb_t t;
      ahb_single(ahb_transfer(address, 1'b0), t);
      check_transfer(t, expect_error, 1'b1, want);
    endtask

    // Checks a table word against the model.
    task automatic check_table(bit [18:0] address);
      check_word(address, model.read_word(address));
    endtask

    task automatic queue_write(bit [18:0] address, bit [31:0] data);
      config_address.push_back(address);
      config_data.push_back(data);
    endtask

    task automatic flush_writes();
      ahb_list.delete();
      foreach (config_address[i]) begin
        ahb_list.push_back(ahb_transfer(config_address[i], 1'b1, config_data[i]));
      end
      ahb_issue();
      foreach (ahb_list[i]) begin
        check_transfer(ahb_list[i], 1'b0);
        if (ahb_list[i].done && !ahb_list[i].error) begin
          model.write_word(ahb_list[i].address, ahb_list[i].wdata);
        end
      end
      config_address.delete();
      config_data.delete();
    endtask

    task automatic check_tables(bit [18:0] addresses[$]);
      ahb_list.delete();
      foreach (addresses[i]) begin
        ahb_list.push_back(ahb_transfer(addresses[i], 1'b0));
      end
      ahb_issue();
      foreach (ahb_list[i]) begin
        check_transfer(ahb_list[i], 1'b0, 1'b1, model.read_word(ahb_list[i].address));
      end
    endtask

    // Holds the resets low for at least the given numbers of rising edges of
    // each clock and releases each as soon as its own counts are reached.
    task automatic reset_pulse(bit core, bit fabric, int core_edges_core, int fabric_edges_core,
                               int core_edges_fabric, int fabric_edges_fabric);
      int     core_seen;
      int     fabric_seen;
      bit     core_low;
      bit     fabric_low;

      core_seen   = 0;
      fabric_seen = 0;
      core_low    = core;
      fabric_low  = fabric;
      if (core) core_rst_n = 1'b0;
      if (fabric) fabric_rst_n = 1'b0;

      while (core_low || fabric_low) begin
        fork
          begin
            @(posedge core_clk);
            core_seen++;
          end
          begin
            @(posedge fabric_clk);
            fabric_seen++;
          end
        join_any
        disable fork;
        #(DRIVE / 2);
        if (core_low && core_seen >= core_edges_core && fabric_seen >= fabric_edges_core) begin
          core_rst_n = 1'b1;
          core_release_time = $realtime;
          core_low   = 1'b0;
        end
        if (fabric_low && core_seen >= core_edges_fabric && fabric_seen >= fabric_edges_fabric) begin
          fabric_rst_n = 1'b1;
          fabric_low   = 1'b0;
        end
      end
    endtask

    task automatic core_reset(int core_edges = CORE_RESET_CORE, int fabric_edges = CORE_RESET_FABRIC);
      @(posedge core_clk);
      #DRIVE;
      reset_pulse(1'b1, 1'b0, core_edges, fabric_edges, 0, 0);
    endtask

    task automatic fabric_reset(int fabric_edges = FABRIC_RESET_FABRIC, int core_edges = FABRIC_RESET_CORE);
      reset_pulse(1'b0, 1'b1, 0, 0, core_edges, fabric_edges);
    endtask

    // Waits for the stream to open after a core reset and then until
    // 24 core and 4 fabric cycles after the release, when transfers must be
    // served again.
    task automatic wait_core_ready(int max_core_cycles = 24);
      longint released;
      released = cycle;
      while (s_axis_tready !== 1'b1) begin
        @(posedge core_clk);
        if (cycle - released > max_core_cycles + 1) begin
          fail($sformatf("s_axis_tready still low %0d core cycles after the core reset", cycle - released));
          break;
        end
      end
      while ($realtime < core_release_time + 24 * core_period + 4 * fabric_period) begin
        @(posedge fabric_clk);
      end
    endtask

    // Word n of the written rule-vector words, counted round.
    function automatic int rule_word(int n);
      int words[$];
      for (int w = 0; w < 8; w++) begin
        if (rule_words[w]) words.push_back(w);
      end
      return words[n % words.size()];
    endfunction

    // Lowest active word of a group, or -1.
    function automatic int active_word(int partition, int group);
      for (int w = 0; w < 8; w++) begin
        if (active_words[partition][group][w]) return w;
      end
      return -1;
    endfunction

    // Group n of the groups that a partition uses.
    function automatic int active_group(int partition, int n);
      int groups[$];
      for (int g = 0; g < N_GROUPS; g++) begin
        if (active_words[partition][g] != 0) groups.push_back(g);
      end
      return groups[n % groups.size()];
    endfunction

    // The lowest position of an active word above an unwritten one reads an
    // undefined neighbour, so every class mask keeps that position clear.
    function automatic bit dead_position(int partition, int group, int word);
      return word > 0 && !active_words[partition][group][word - 1];
    endfunction

    task automatic pause_partitions(bit [3:0] bits, bit wait_status = 1'b1);
      bit [31:0] status;
      bit        error;
      int        polls;
      write_word(ADDR_PAUSE, {28'b0, bits});
      if (!wait_status) begin
        return;
      end
      polls = 0;
      forever begin
        read_word(ADDR_STATUS, status, error);
        if (error) begin
          fail("STATUS read refused");
          break;
        end
        if (status[3:0] == bits && (bits != 4'hF || status[4])) begin
          break;
        end
        if (status[31:5] != 0 || (status[3:0] & ~bits) != 0) begin
          fail($sformatf("STATUS is %08h with PAUSE %h", status, bits));
          break;
        end
        polls++;
        if (polls > 2000) begin
          fail($sformatf("partitions %h not paused after 2000 polls (STATUS %08h)", bits, status));
          break;
        end
      end
    endtask

    task automatic build_tree();
      int address_stack[$];
      int level_stack[$];
      int address;
      int level;
      int child;
      int leaf_percent;
      bit wrapped;

      foreach (node_written[i]) node_written[i] = 1'b0;
      node_count = 0;
      wrapped    = 1'b0;
      address_stack.push_back(0);
      level_stack.push_back(1);
      node_written[0] = 1'b1;

      while (address_stack.size() > 0) begin
        bit [38:0] entry;
        bit [7:0]  key_mask;
        bit [7:0]  key_value;
        address = address_stack.pop_front();
        level   = level_stack.pop_front();
        leaf_percent = (level == 1) ? 0 : (level < 4) ? 25 : (level < 8) ? 50 : 60;
        if (node_count > 24) begin
          leaf_percent = 100;
        end
        node_count++;

        if (chance(leaf_percent)) begin
          entry = make_leaf(8'(leaves[random_range(0, leaves.size() - 1)]));
          entry[37:8] = 30'($urandom);
          queue_write(node_address(address, 0), entry[31:0]);
          queue_write(node_address(address, 1), {25'($urandom), entry[38:32]});
          continue;
        end

        case (random_range(0, 4))
          0: key_mask = 8'hFF;
          1: key_mask = 8'hF0;
          2: key_mask = 8'h0F;
          3: key_mask = 8'h01 << random_range(0, 7);
          default: key_mask = 8'($urandom);
        endcase
        key_value = alphabet[random_range(0, N_ALPHABET - 1)] & key_mask;

        if (!wrapped && level <= 3 && !node_written[N_NODES - 1]) begin
          child   = N_NODES - 1;
          wrapped = 1'b1;
        end else begin
          do begin
            child = random_range(1, N_NODES - 3);
          end while (node_written[child] || node_written[child + 1]);
        end

        // In odd layouts the root tests key byte 15 (offset 63) against zero,
        // which a packet shorter than 64 bytes must always pass.
        if (address == 0 && layout % 2 == 1) begin
          entry = make_test(4'd15, 1'b0, 8'hFF, 8'h00, 11'(child));
        end else begin
          entry = make_test(4'($urandom), chance(40), key_mask, key_value, 11'(child));
        end
        entry[32]    = 1'($urandom);
        entry[15:11] = 5'($urandom);
        queue_write(node_address(address, 0), entry[31:0]);
        queue_write(node_address(address, 1), {25'($urandom), entry[38:32]});

        // A node at the last level ends the walk without a leaf.
        if (level < TREE_LEVELS) begin
          node_written[child] = 1'b1;
          address_stack.push_back(child);
          level_stack.push_back(level + 1);
          if (child != N_NODES - 1) begin
            node_written[child + 1] = 1'b1;
            address_stack.push_back(child + 1);
            level_stack.push_back(level + 1);
          end
        end
      end
    endtask

    // Writes every table entry that the traffic can reach, with random
    // contents, and leaves the rest undefined.
    task automatic configure(int mask_percent = 60, int start_percent = 5, int loop_percent = 50,
                             int final_percent = 10, int rule_percent = 15);
      bit [5:0] classes[$];
      int       picked[$];

      pause_partitions(4'hF);

      // ALPHABET AND FLOWS
      picked.delete();
      for (int i = 0; i < N_ALPHABET; i++) begin
        int value;
        do begin
          value = (i == 0) ? 8'h00 : (i == 1) ? 8'hFF : random_range(1, 254);
        end while (value inside {picked});
        picked.push_back(value);
        alphabet[i] = 8'(value);
      end
      for (int k = 0; k < N_PARTITIONS; k++) begin
        picked.delete();
        for (int i = 0; i < N_TEST_FLOWS; i++) begin
          int flow;
          do begin
            flow = (k == 0 && i == 0) ? 0 : (k == 3 && i == 0) ? 63 : random_range(0, N_FLOWS - 1);
          end while (flow inside {picked});
          picked.push_back(flow);
          flows[k][i] = flow;
        end
      end

      // ACTIVE WORDS
      rule_words = '0;
      // Partition 0 uses every group, the others two groups. Each run turns
      // the words and groups by its layout number, so that the runs together
      // reach every word of every partition.
      for (int k = 0; k < N_PARTITIONS; k++) begin
        for (int g = 0; g < N_GROUPS; g++) begin
          bit used;
          used = k == 0 || g == layout % N_GROUPS || g == (layout + 3) % N_GROUPS;
          active_words[k][g] = used ? 8'h01 << ((2 * g + k + layout) % 8) : 8'h00;
          rule_words |= active_words[k][g];
        end
      end
      active_words[0][0] |= 8'h01 << ((layout + 1) % 8);
      rule_words |= active_words[0][0];

      // KEY OFFSETS
      for (int i = 0; i < N_KEYS; i++) begin
        int offset;
        offset = (i < 8) ? random_range(0, 15) : (i == 15) ? 63 : random_range(0, 63);
        queue_write(key_address(i), {$urandom} & 32'hFFFF_FFC0 | offset);
      end

      // TREE AND RULE VECTORS
      leaves.delete();
      leaves.push_back(255);
      leaves.push_back(1);
      leaves.push_back(128);
      while (leaves.size() < 6) begin
        int index;
        index = random_range(2, 254);
        if (!(index inside {leaves})) leaves.push_back(index);
      end
      build_tree();
      leaves.push_back(0);
      foreach (leaves[i]) begin
        for (int w = 0; w < 8; w++) begin
          bit [31:0] word;
          if (!rule_words[w]) continue;
          word = random_word(rule_percent);
          if (leaves[i] == 128) word = '1;
          queue_write(rule_address(leaves[i], w), word);
        end
      end

      // PARTITION TABLES
      for (int k = 0; k < N_PARTITIONS; k++) begin
        classes.delete();
        class_list[k].delete();
        for (int i = 0; i < N_CLASSES_USED; i++) begin
          bit [5:0] id;
          do begin
            id = (k == 0 && i == 0) ? 6'd63 : (k == 1 && i == 0) ? 6'd0 : 6'($urandom);
          end while (id inside {classes});
          classes.push_back(id);
          class_list[k].push_back(id);
        end
        for (int i = 0; i < N_ALPHABET; i++) begin
          class_id[k][i] = classes[i % N_CLASSES_USED];
          queue_write(class_address(k, alphabet[i]), {26'($urandom), class_id[k][i]});
        end
      end

      for (int i = 0; i < N_PARTITIONS * N_GROUPS * 8; i++) begin
        int k;
        int g;
        int w;
        k = i / (N_GROUPS * 8);
        g = (i / 8) % N_GROUPS;
        w = i % 8;
        if (active_words[k][g][w]) begin
          queue_write(vector_address(k, g, AREA_START, w), random_word(start_percent));
          queue_write(vector_address(k, g, AREA_LOOP, w), random_word(loop_percent));
          queue_write(vector_address(k, g, AREA_FINAL, w), random_word(final_percent));
          foreach (class_list[k][c]) begin
            bit [31:0] word;
            word = random_word(mask_percent);
            if (dead_position(k, g, w)) word[0] = 1'b0;
            queue_write(mask_address(k, g, class_list[k][c], w), word);
          end
          foreach (flows[k][f]) begin
            queue_write(state_address(k, g, flows[k][f], w), random_word(30));
          end
        end else begin
          queue_write(vector_address(k, g, AREA_FINAL, w), 32'h0);
        end
      end

      flush_writes();
      foreach (uncertain[k, f]) uncertain[k][f] = 1'b0;
      pause_partitions(4'h0, 1'b0);
    endtask

    // Rewrites the active words of the flow-state entries that a core reset
    // left uncertain; the caller has paused the partitions.
    task automatic repair_flows();
      for (int i = 0; i < N_PARTITIONS * N_FLOWS * N_GROUPS * 8; i++) begin
        int k;
        int f;
        int g;
        int w;
        k = i / (N_FLOWS * N_GROUPS * 8);
        f = (i / (N_GROUPS * 8)) % N_FLOWS;
        g = (i / 8) % N_GROUPS;
        w = i % 8;
        if (uncertain[k][f] && active_words[k][g][w]) begin
          queue_write(state_address(k, g, f, w), 32'h0);
        end
      end
      flush_writes();
      foreach (uncertain[k, f]) uncertain[k][f] = 1'b0;
    endtask

    // LAT_MAX never exceeds the longest wait from a last beat to its verdict.
    task automatic check_latency_bound();
      bit [31:0] latency;
      bit        error;
      read_word(ADDR_LAT_MAX, latency, error);
      note($sformatf("LAT_MAX %0d, longest last beat to verdict %0d cycles", latency, port_latency_max));
      if (error || latency > port_latency_max) begin
        fail($sformatf("LAT_MAX is %0d (error %0d), above the longest wait of %0d cycles from a last beat to its verdict",
                       latency, error, port_latency_max));
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_fabric_cycles(int count);
      repeat (count) @(posedge fabric_clk);
    endtask

    // Waits until every accepted packet has its verdict.
    task automatic drain(int limit = 40000);
      longint start;
      start = cycle;
      wait_sent();
      do begin
        @(posedge core_clk);
        #DRIVE;
        if (cycle - start > limit) begin
          string missing;
          missing = "";
          foreach (expected[s]) begin
            if (missing.len() < 120) missing = {missing, $sformatf(" %0d", s)};
          end
          fail($sformatf("%0d verdicts missing after %0d cycles:%s", expected.size(), limit, missing));
          expected.delete();
          foreach (pending[k]) pending[k].delete();
          break;
        end
      end while (receiving || expected.size() > 0);
    endtask

    // The workload's own configuration, written in place of the common one.
    // Only the 16 classes of the payload get class-table entries and masks,
    // because a write takes about 12 ns and all 64 classes would take most of
    // the run. Every walk reads the node table at all eight levels.
    task automatic configure_load();
      int        picked[$];
      bit [31:0] drawn[$];
      int        level_base;

      pause_partitions(4'hF);

      // LOAD BYTES AND FLOWS
      load_values.delete();
      while (load_values.size() < N_LOAD_CLASSES) begin
        bit [7:0] value;
        value = 8'($urandom);
        if (!(value inside {load_values})) load_values.push_back(value);
      end
      for (int k = 0; k < N_PARTITIONS; k++) begin
        picked.delete();
        for (int i = 0; i < N_TEST_FLOWS; i++) begin
          int flow;
          do flow = random_range(0, N_FLOWS - 1); while (flow inside {picked});
          picked.push_back(flow);
          flows[k][i] = flow;
        end
      end

      // KEY OFFSETS
      for (int i = 0; i < N_KEYS; i++) begin
        queue_write(key_address(i), {$urandom} & 32'hFFFF_FFC0 | random_range(0, 63));
      end

      // TREE
      // Every walk reads eight levels. Levels 4 to 8 hold eight nodes each,
      // node i of a level going on to pair i % 4 of the next, so the tree
      // takes 47 nodes where a full one would take 255, and each of the
      // eight leaves at the last level can still be reached.
      load_rules.delete();
      while (load_rules.size() < N_LOAD_RULES) begin
        int index;
        index = random_range(0, N_RULES - 1);
        if (!(index inside {load_rules})) load_rules.push_back(index);
      end
      level_base = 0;
      for (int level = 1; level <= TREE_LEVELS; level++) begin
        int width;
        int next_width;
        width      = (level < 4) ? 1 << (level - 1) : 8;
        next_width = (level < 3) ? 1 << level : 8;
        for (int i = 0; i < width; i++) begin
          bit [38:0] entry;
          bit [7:0]  key_mask;
          bit [7:0]  key_value;
          bit [10:0] child;
          child = 11'(level_base + width + 2 * (i % (next_width / 2)));
          if (level == TREE_LEVELS) begin
            entry = make_leaf(8'(load_rules[i]));
            entry[37:8] = 30'($urandom);
          end else if (chance(50)) begin
            key_mask  = 8'h01 << random_range(0, 7);
            key_value = chance(50) ? key_mask : 8'h00;
            entry = make_test(4'($urandom), 1'b0, key_mask, key_value, child);
          end else begin
            key_value = load_values[random_range(0, N_LOAD_CLASSES - 1)];
            entry = make_test(4'($urandom), 1'b1, 8'hFF, key_value, child);
          end
          queue_write(node_address(level_base + i, 0), entry[31:0]);
          queue_write(node_address(level_base + i, 1), {25'($urandom), entry[38:32]});
        end
        level_base += width;
      end

      // RULE VECTORS
      // The first leaf index enables no rule, so its packets never match.
      for (int i = 0; i < 8 * load_rules.size(); i++) begin
        queue_write(rule_address(load_rules[i / 8], i % 8), (i < 8) ? 32'h0 : random_word(15));
      end

      // CLASS TABLES
      for (int k = 0; k < N_PARTITIONS; k++) begin
        load_classes[k].delete();
        load_class_set[k] = '0;
        while (load_classes[k].size() < N_LOAD_CLASSES) begin
          int id;
          id = random_range(0, N_CLASSES - 1);
          if (!load_class_set[k][id]) begin
            load_classes[k].push_back(id);
            load_class_set[k][id] = 1'b1;
          end
        end
        foreach (load_values[i]) begin
          queue_write(class_address(k, load_values[i]), {26'($urandom), 6'(load_classes[k][i])});
        end
      end

      // GROUPS
      // One flat loop, because the simulator unrolls short loops of constant
      // length and the compiler then takes many minutes over the result. A
      // mask word equal to one drawn for another class in the same word is
      // drawn again.
      for (int i = 0; i < N_PARTITIONS * N_GROUPS * 8 * (N_LOAD_CLASSES + 1); i++) begin
        int        k;
        int        g;
        int        w;
        int        c;
        bit [31:0] word;
        k = i / (N_GROUPS * 8 * (N_LOAD_CLASSES + 1));
        g = (i / (8 * (N_LOAD_CLASSES + 1))) % N_GROUPS;
        w = (i / (N_LOAD_CLASSES + 1)) % 8;
        c = i % (N_LOAD_CLASSES + 1);
        if (c < N_LOAD_CLASSES) begin
          do word = random_word(75); while (word inside {drawn});
          drawn.push_back(word);
          queue_write(mask_address(k, g, load_classes[k][c], w), word);
        end else begin
          drawn.delete();
          queue_write(vector_address(k, g, AREA_START, w), random_word(25));
          queue_write(vector_address(k, g, AREA_LOOP, w), random_word(50));
          queue_write(vector_address(k, g, AREA_FINAL, w), random_word(5));
          queue_write(state_address(k, g, flows[k][0], w), random_word(50));
        end
      end

      flush_writes();
      foreach (uncertain[k, f]) uncertain[k][f] = 1'b0;
      pause_partitions(4'h0, 1'b0);
    endtask

    function automatic byte_queue_t load_bytes(int length);
      byte_queue_t bytes;
      for (int i = 0; i < length; i++) begin
        bytes.push_back(load_values[random_range(0, load_values.size() - 1)]);
      end
      return bytes;
    endfunction

    // Payload classes whose mask entries are equal in some word of a group.
    function automatic string equal_masks();
      for (int i = 0; i < N_PARTITIONS * N_GROUPS * 8 * N_LOAD_CLASSES * N_LOAD_CLASSES; i++) begin
        int k;
        int g;
        int w;
        int a;
        int b;
        k = i / (N_GROUPS * 8 * N_LOAD_CLASSES * N_LOAD_CLASSES);
        g = (i / (8 * N_LOAD_CLASSES * N_LOAD_CLASSES)) % N_GROUPS;
        w = (i / (N_LOAD_CLASSES * N_LOAD_CLASSES)) % 8;
        a = load_classes[k][(i / N_LOAD_CLASSES) % N_LOAD_CLASSES];
        b = load_classes[k][i % N_LOAD_CLASSES];
        if (a < b && model.mask[k][g][a][32 * w +: 32] == model.mask[k][g][b][32 * w +: 32]) begin
          return $sformatf("partition %0d group %0d word %0d classes %0d and %0d", k, g, w, a, b);
        end
      end
      return "";
    endfunction

    // Back-to-back 64-byte frames, one per partition in turn, with dense
    // partial matches.
    task automatic test_workload();
      int        first;
      int        after;
      int        matched;
      longint    window_start;
      longint    window_end;
      longint    held;
      longint    idle;
      longint    bytes;
      longint    pairs[N_PARTITIONS];
      longint    set_bits[N_PARTITIONS][N_GROUPS];
      longint    changed_bits[N_PARTITIONS][N_GROUPS];
      bit [63:0] classes[N_PARTITIONS];
      int        shallow;
      int        shallow_level;
      real       set_share;
      real       change_share;
      real       lowest_set;
      real       lowest_change;
      real       mean_set;
      real       mean_change;
      string     lowest_set_group;
      string     lowest_change_group;
      string     equal;
      real       gbps;
      bit [31:0] latency;
      bit        error;

      configure_load();

      // TRAFFIC
      knobs.ready_mode    = READY_HIGH;
      knobs.valid_percent = 100;
      knobs.count_partial = 1'b1;
      knobs.watch_stream  = 1'b1;
      matched = matches_seen;
      first   = next_sequence;
      for (int i = 0; i < LOAD_FRAMES; i++) begin
        int k;
        k = i % N_PARTITIONS;
        send(load_bytes(64), context_of(k, flows[k][0]));
      end
      write_word(ADDR_LAT_MAX, 32'h0);
      wait_sent();
      drain();
      knobs.count_partial = 1'b0;
      knobs.watch_stream  = 1'b0;

      // WINDOW
      // 252 frames, 2,016 cycles at line rate. Power is taken over the same
      // window.
      first       += LOAD_LEAD_FRAMES;
      after        = first + LOAD_WINDOW_FRAMES;
      window_start = first_cycle[first];
      window_end   = first_cycle[after];
      bytes        = 0;
      shallow      = 0;
      foreach (pairs[k]) begin
        pairs[k]   = 0;
        classes[k] = '0;
        for (int g = 0; g < N_GROUPS; g++) begin
          set_bits[k][g]     = 0;
          changed_bits[k][g] = 0;
        end
      end
      for (int s = first; s < after; s++) begin
        int k;
        k = (s - first + LOAD_LEAD_FRAMES) % N_PARTITIONS;
        bytes      += length_of[s];
        pairs[k]   += (length_of[s] + 1) / 2;
        classes[k] |= classes_of[s];
        for (int g = 0; g < N_GROUPS; g++) begin
          set_bits[k][g]     += partial_set[s][g];
          changed_bits[k][g] += partial_change[s][g];
        end
        if (leaf_level[s] != TREE_LEVELS) begin
          if (shallow == 0) shallow_level = leaf_level[s];
          shallow++;
        end
      end

      // SHARES PER GROUP
      lowest_set    = 100.0;
      lowest_change = 100.0;
      mean_set      = 0.0;
      mean_change   = 0.0;
      for (int k = 0; k < N_PARTITIONS; k++) begin
        string line;
        line = $sformatf("partition %0d, set and changing per pair:", k);
        for (int g = 0; g < N_GROUPS; g++) begin
          set_share    = 100.0 * real'(set_bits[k][g]) / (real'(pairs[k]) * 256.0);
          change_share = 100.0 * real'(changed_bits[k][g]) / (real'(pairs[k]) * 256.0);
          line = {line, $sformatf(" group %0d %0.1f%% %0.1f%%", g, set_share, change_share)};
          mean_set    += set_share / (N_PARTITIONS * N_GROUPS);
          mean_change += change_share / (N_PARTITIONS * N_GROUPS);
          if (set_share < lowest_set) begin
            lowest_set       = set_share;
            lowest_set_group = $sformatf("partition %0d group %0d", k, g);
          end
          if (change_share < lowest_change) begin
            lowest_change       = change_share;
            lowest_change_group = $sformatf("partition %0d group %0d", k, g);
          end
        end
        $display("%s", line);
      end

      gbps = real'(bytes) * 8.0 / (real'(window_end - window_start) * core_period);
      held = first_between(held_cycles, window_start, window_end);
      idle = first_between(idle_cycles, window_start, window_end);
      $display("workload window %0d cycles, %0d bytes, %0d of %0d packets matched", window_end - window_start, bytes,
               matches_seen - matched, LOAD_FRAMES);
      $display("mean over the groups %0.1f%% set, %0.1f%% changing", mean_set, mean_change);
      $display("FIGURE gbps %0.1f", gbps);
      $display("FIGURE partial_match_pct %0.1f", lowest_set);
      $display("FIGURE partial_change_pct %0.1f", lowest_change);
      $display("FIGURE load_start_ns %0.3f", first_time[first]);
      $display("FIGURE load_end_ns %0.3f", first_time[after]);

      // CHECKS
      if (held >= 0) begin
        fail($sformatf("s_axis_tready fell at cycle %0d under back-to-back 64-byte frames", held));
      end
      if (idle >= 0) begin
        fail($sformatf("the bench left s_axis_tvalid low at cycle %0d of the workload window", idle));
      end
      if (gbps < 99.5) begin
        fail($sformatf("64-byte frames run at %0.1f Gb/s, line rate is 100", gbps));
      end
      if (lowest_set < 25.0) begin
        fail($sformatf("%s holds a partial match in %0.1f%% of its positions over the workload, at least 25%% are wanted",
                       lowest_set_group, lowest_set));
      end
      if (lowest_change < 12.5) begin
        fail($sformatf("%s changes %0.1f%% of its positions a pair over the workload, at least 12.5%% are wanted",
                       lowest_change_group, lowest_change));
      end
      foreach (classes[k]) begin
        if (classes[k] != load_class_set[k]) begin
          fail($sformatf("the workload payload of partition %0d reaches %0d of its %0d classes and %0d others", k,
                         $countones(classes[k] & load_class_set[k]), N_LOAD_CLASSES,
                         $countones(classes[k] & ~load_class_set[k])));
        end
      end
      equal = equal_masks();
      if (equal != "") begin
        fail($sformatf("the workload gives equal mask entries to %s", equal));
      end
      if (shallow > 0) begin
        fail($sformatf("%0d workload walks end off the eighth level, the first at level %0d", shallow, shallow_level));
      end
      if (matches_seen == matched) begin
        fail("no workload packet matched a rule");
      end

      read_word(ADDR_LAT_MAX, latency, error);
      $display("LAT_MAX after the workload %0d", latency);
      if (error || latency[7:0] > 12 || latency[7:0] < 9 || latency[31:8] != 0) begin
        fail($sformatf("LAT_MAX after the workload is %08h (error %0d), expected 9 to 12", latency, error));
      end
    endtask

    // Isolated packets, one at a time, with LAT_MAX cleared before each.
    task automatic test_latency();
      int        lengths[$] = '{1, 2, 3, 7, 8, 9, 16, 63, 64, 65, 130};
      bit [31:0] latency;
      bit        error;
      int        worst;
      longint    worst_port;

      worst      = 0;
      worst_port = 0;
      knobs.ready_mode = READY_HIGH;
      check_word(ADDR_LAT_MAX, 32'h0);
      for (int k = 0; k < N_PARTITIONS; k++) begin
        foreach (lengths[i]) begin
          int s;
          write_word(ADDR_LAT_MAX, 32'h0);
          check_word(ADDR_LAT_MAX, 32'h0);
          s = next_sequence;
          send(random_bytes(lengths[i]), context_of(k, random_flow(k)));
          drain();
          wait_cycles(4);
          read_word(ADDR_LAT_MAX, latency, error);
          if (error || latency !== 32'd9) begin
            fail($sformatf("LAT_MAX after a lone %0d-byte packet in partition %0d is %0d (error %0d), expected 9",
                           lengths[i], k, latency, error));
          end
          if (lengths[i] == HELD_LENGTH) lead_in[k] = verdict_cycle[s] - last_cycle[s] - 9;
          if (latency[7:0] > worst) worst = latency[7:0];
          if (verdict_cycle[s] - last_cycle[s] > worst_port) worst_port = verdict_cycle[s] - last_cycle[s];
          // Tree walk of about 20 cycles, the drain and the 9 of the partition.
          if (verdict_cycle[s] - first_cycle[s] > 48 + lengths[i] / 2) begin
            fail($sformatf("lone %0d-byte packet took %0d cycles from its first beat to its verdict",
                           lengths[i], verdict_cycle[s] - first_cycle[s]));
          end
        end
      end
      $display("longest lone packet from last beat to verdict: %0d cycles", worst_port);
      $display("FIGURE latency_cycles %0d", worst);

      // HELD VERDICTS
      for (int k = 0; k < N_PARTITIONS; k++) begin
        held_behind(k, (k % 2 == 0) ? 60 : 200);
      end
      for (int i = 0; i < 2 * N_PARTITIONS; i++) begin
        held_in_partition(i / 2, i % 2);
      end
      for (int k = 0; k < N_PARTITIONS; k++) begin
        held_past_saturation(k);
      end
      knobs.ready_mode = READY_HIGH;

      // FLOW STATES IN THE OTHER GROUPS
      // This run's layout gives partitions 1 to 3 the two groups that the
      // flows run leaves unused.
      flow_sequences('{"000", "01010", "0120120", "3313223"}, 4, 1'b1);
    endtask

    // Cycles from a lone packet's last beat to its last pair entering the
    // partition, from the lone packets above, whose latency is 9.
    longint lead_in[N_PARTITIONS];

    // A lone packet's latency from the port: its wait from last beat to
    // first presentation, less the lead-in. The rule table's turns move the
    // lead-in by up to 3 cycles.
    function automatic void latency_window(int s, int partition, ref longint low, ref longint high);
      longint port_wait;
      port_wait = present_cycle[s] - last_cycle[s];
      if (port_wait - lead_in[partition] - 4 > low) low = (port_wait - lead_in[partition] - 4 > 255) ? 255 : port_wait - lead_in[partition] - 4;
      if (port_wait > high) high = (port_wait > 255) ? 255 : port_wait;
    endfunction

    task automatic wait_presented(int s);
      longint start;
      start = cycle;
      while (!present_cycle.exists(s) && cycle - start < 400) @(posedge core_clk);
      if (!present_cycle.exists(s)) begin
        fail($sformatf("the verdict of packet %0d was not presented within 400 cycles", s));
      end
    endtask

    // LAT_MAX must lie between the latencies of the lone packets, as seen
    // from the port, and the longest wait from a last beat to its verdict.
    task automatic check_held_latency(string what, longint low, longint high);
      bit [31:0] latency;
      bit        error;
      read_word(ADDR_LAT_MAX, latency, error);
      note($sformatf("LAT_MAX %0d after %s, %0d to %0d expected", latency, what, low, high));
      if (error || latency < low || latency > high) begin
        fail($sformatf("LAT_MAX is %0d (error %0d) after %s, expected %0d to %0d", latency, error, what, low, high));
      end
    endtask

    // With verdict_ready low, the verdict of a lone packet of the next
    // partition waits at the port, and one of the given partition waits
    // behind it in the output queue for the given number of cycles.
    task automatic held_behind(int partition, int hold);
      int     ahead;
      int     s;
      int     other;
      longint low;
      longint high;

      ahead = (partition + 1) % N_PARTITIONS;
      knobs.ready_mode = READY_LOW;
      write_word(ADDR_LAT_MAX, 32'h0);
      low  = 9;
      high = 0;
      other = next_sequence;
      send(random_bytes(HELD_LENGTH), context_of(ahead, random_flow(ahead)));
      wait_presented(other);
      s = next_sequence;
      send(random_bytes(HELD_LENGTH), context_of(partition, random_flow(partition)));
      wait_sent();
      wait_cycles(hold);
      knobs.ready_mode = READY_HIGH;
      drain();
      latency_window(other, ahead, low, high);
      latency_window(s, partition, low, high);
      check_held_latency($sformatf("a verdict of partition %0d held %0d cycles behind another", partition, hold),
                         low, high);
    endtask

    // With the port and the output queue full, a lone packet's verdict waits
    // in its partition's encode stage until its latency has passed 255. One
    // cycle of verdict_ready moves it into the output queue, and LAT_MAX is
    // cleared before it reaches the port, so that its own saturated latency
    // is the only one that LAT_MAX can show.
    task automatic held_past_saturation(int partition);
      int     ahead[2];
      int     s;
      longint low;
      longint high;

      knobs.ready_mode = READY_LOW;
      for (int i = 0; i < 2; i++) begin
        int k;
        k = (partition + 1 + i) % N_PARTITIONS;
        ahead[i] = next_sequence;
        send(random_bytes(HELD_LENGTH), context_of(k, random_flow(k)));
        if (i == 0) wait_presented(ahead[0]);
      end
      wait_sent();
      wait_cycles(50);
      s = next_sequence;
      send(random_bytes(HELD_LENGTH), context_of(partition, random_flow(partition)));
      wait_sent();
      wait_cycles(300);

      @(posedge core_clk);
      knobs.ready_mode = READY_HIGH;
      @(posedge core_clk);
      knobs.ready_mode = READY_LOW;
      wait_cycles(2);
      write_word(ADDR_LAT_MAX, 32'h0);
      knobs.ready_mode = READY_HIGH;
      drain();
      low  = 0;
      high = 0;
      latency_window(s, partition, low, high);
      check_held_latency($sformatf("a verdict of partition %0d held past 255 cycles in the partition", partition),
                         low, high);
    endtask

    // With the port and the output queue full, three lone packets of one
    // partition wait in its encode and AND stages and, the last, with its
    // hits captured. The port frees at an even or odd cycle, so that the
    // last packet's hits wait an even or odd number of cycles.
    task automatic held_in_partition(int partition, int parity);
      int     first;
      int     ahead[2];
      longint low;
      longint high;

      knobs.ready_mode = READY_LOW;
      write_word(ADDR_LAT_MAX, 32'h0);
      low  = 9;
      high = 0;
      for (int i = 0; i < 2; i++) begin
        int k;
        k = (partition + 1 + i) % N_PARTITIONS;
        ahead[i] = next_sequence;
        send(random_bytes(HELD_LENGTH), context_of(k, random_flow(k)));
        if (i == 0) wait_presented(ahead[0]);
      end
      wait_sent();
      wait_cycles(50);
      first = next_sequence;
      for (int i = 0; i < 3; i++) begin
        send(random_bytes(HELD_LENGTH), context_of(partition, random_flow(partition)));
      end
      wait_sent();
      wait_cycles(100);
      while (cycle % 2 != parity) @(posedge core_clk);
      knobs.ready_mode = READY_HIGH;
      drain();
      foreach (ahead[i]) latency_window(ahead[i], (partition + 1 + i) % N_PARTITIONS, low, high);
      latency_window(first, partition, low, high);
      for (int s = first + 1; s < first + 3; s++) begin
        if (present_cycle[s] - last_cycle[s] > high) high = present_cycle[s] - last_cycle[s];
      end
      check_held_latency($sformatf("three verdicts of partition %0d held in the partition", partition), low, high);
    endtask

    // Queues FRAME_ROUNDS rounds of each size in turn, one frame per
    // partition a round, and one more frame after the last size to close its
    // window. Gives the sequence number of each size's first frame.
    task automatic send_sizes(int sizes[$], output int first_frame[$]);
      int base;
      base = next_sequence;
      first_frame.delete();
      foreach (sizes[i]) begin
        first_frame.push_back(base);
        for (int r = 0; r < FRAME_ROUNDS; r++) begin
          for (int k = 0; k < N_PARTITIONS; k++) begin
            send(random_bytes(sizes[i]), context_of(k, flows[k][r % N_TEST_FLOWS]));
          end
        end
        base += FRAME_ROUNDS * N_PARTITIONS;
      end
      send(random_bytes(sizes[sizes.size() - 1]), context_of(0, flows[0][0]));
    endtask

    // The steady window of one size runs from the first beat of its round
    // FRAME_LEAD_ROUNDS to the first beat of the next size. The stream must
    // take a beat in every cycle of it, and the wait from each frame's last
    // beat to its verdict must not grow from round to round, since a
    // partition that falls behind the stream by a cycle a round holds it
    // once its buffer and the overflow store are full.
    function automatic void judge_window(int size, int base, ref string faults[$]);
      int     first;
      int     after;
      longint from;
      longint to;
      longint held;
      longint idle;
      longint bytes;
      real    gbps;
      real    wait_round[FRAME_WINDOW_ROUNDS];
      real    growth;
      string  fault;

      first = base + FRAME_LEAD_ROUNDS * N_PARTITIONS;
      after = base + FRAME_ROUNDS * N_PARTITIONS;
      from  = first_cycle[first];
      to    = first_cycle[after];
      bytes = 0;
      for (int s = first; s < after; s++) begin
        bytes += length_of[s];
      end
      gbps = real'(bytes) * 8.0 / (real'(to - from) * core_period);
      held = first_between(held_cycles, from, to);
      idle = first_between(idle_cycles, from, to);
      foreach (wait_round[r]) begin
        wait_round[r] = 0.0;
        for (int k = 0; k < N_PARTITIONS; k++) begin
          int s;
          s = first + r * N_PARTITIONS + k;
          wait_round[r] += real'(verdict_cycle[s] - last_cycle[s]) / N_PARTITIONS;
        end
      end
      growth = wait_round[FRAME_WINDOW_ROUNDS - 1] - wait_round[0];

      $display("%0d-byte frames: %0.1f Gb/s over cycles %0d to %0d, verdict wait %0.1f to %0.1f cycles a round%s",
               size, gbps, from, to, wait_round[0], wait_round[FRAME_WINDOW_ROUNDS - 1],
               held >= 0 ? $sformatf(", s_axis_tready low from cycle %0d", held) : "");
      if (size == 1520) begin
        $display("FIGURE gbps_max_frame %0.1f", gbps);
      end

      fault = "";
      if (held >= 0) begin
        fault = $sformatf(", s_axis_tready fell at cycle %0d (%0.1f Gb/s)", held, gbps);
      end
      if (growth >= 1.0) begin
        fault = {fault, $sformatf(", the verdict wait grows from %0.1f to %0.1f cycles", wait_round[0],
                                  wait_round[FRAME_WINDOW_ROUNDS - 1])};
      end
      if (idle >= 0) begin
        fault = {fault, $sformatf(", the bench left s_axis_tvalid low at cycle %0d", idle)};
      end
      if (fault != "") begin
        faults.push_back($sformatf("%0d-byte frames round-robin, steady window from cycle %0d%s", size, from, fault));
      end
    endfunction

    // Round-robin frames from 64 bytes to the largest Ethernet frames, then
    // random sizes, with s_axis_tvalid high through each block.
    task automatic test_frames();
      int    sizes[$] = '{64, 65, 127, 128, 512, 1024, 1280, 1518, 1520, 1522};
      int    random_sizes[$];
      int    first_frame[$];
      int    random_first[$];
      string faults[$];

      knobs.ready_mode    = READY_HIGH;
      knobs.valid_percent = 100;
      knobs.watch_stream  = 1'b1;
      send_sizes(sizes, first_frame);
      drain();

      // Rising sizes, because at a step down the backlog of the longer frames
      // stays in the later partitions.
      for (int i = 0; i < N_RANDOM_SIZES; i++) begin
        random_sizes.push_back(random_range(64, 1522));
      end
      random_sizes.sort();
      send_sizes(random_sizes, random_first);
      drain();
      knobs.watch_stream = 1'b0;

      foreach (sizes[i]) begin
        judge_window(sizes[i], first_frame[i], faults);
      end
      foreach (random_sizes[i]) begin
        judge_window(random_sizes[i], random_first[i], faults);
      end
      foreach (faults[i]) begin
        fail(faults[i]);
      end
    endtask

    task automatic test_long();
      int  long_sequence;
      bit  overtaken;
      real gbps;

      knobs.ready_mode    = READY_HIGH;
      knobs.valid_percent = 100;

      // Alone
      send(random_bytes(1518), context_of(1, flows[1][0]));
      drain();
      long_sequence = next_sequence;
      send(random_bytes(9000), context_of(2, flows[2][1]));
      drain();

      // One partition drains 2 bytes a cycle once its buffer, the overflow
      // store and its feeder are full, so a lone 9,000-byte frame runs at
      // about 29 Gb/s.
      gbps = 9000.0 * 8.0 / (real'(last_cycle[long_sequence] + 1 - first_cycle[long_sequence]) * core_period);
      $display("stream rate 9000-byte frame alone: %0.1f Gb/s (about 29 stated, 25 to 31 accepted)", gbps);
      if (gbps < 25.0 || gbps > 31.0) begin
        fail($sformatf("a lone 9000-byte frame runs at %0.1f Gb/s", gbps));
      end

      // Among short frames of other partitions
      for (int round = 0; round < 2; round++) begin
        int partition;
        partition = 3 * round;
        long_sequence = next_sequence;
        send(random_bytes(round == 0 ? 9000 : 1518), context_of(partition, flows[partition][2]));
        for (int i = 0; i < 24; i++) begin
          int other;
          other = (partition + 1 + i % 3) % N_PARTITIONS;
          send(random_bytes(random_range(1, 80)), context_of(other, flows[other][i % N_TEST_FLOWS]));
        end
        drain();
        overtaken = 1'b0;
        for (int s = long_sequence + 1; s < long_sequence + 25; s++) begin
          if (verdict_cycle[s] < verdict_cycle[long_sequence]) overtaken = 1'b1;
        end
        if (!overtaken) begin
          fail($sformatf("no verdict of another partition passed the long packet %0d", long_sequence));
        end
      end
    endtask

    task automatic test_backpressure();
      byte_queue_t a;
      byte_queue_t b;
      verdict_t    judged;
      int          tries;
      int          held;
      bit [255:0]  hits_a;
      int          leaf_a;
      group_state_t flow_state;

      // Long packet, then short ones, verdicts held back
      write_word(ADDR_LAT_MAX, 32'h0);
      knobs.ready_mode    = READY_LOW;
      knobs.valid_percent = 100;
      send(random_bytes(1518), context_of(0, flows[0][0]));
      for (int i = 0; i < 60; i++) begin
        int k;
        k = 1 + i % 3;
        send(random_bytes(random_range(1, 64)), context_of(k, flows[k][(i / 3) % N_TEST_FLOWS]));
      end
      wait_cycles(600);
      if (s_axis_tready !== 1'b0 || send_queue.size() == 0) begin
        fail("the stream still takes packets after 600 cycles of verdict_ready low");
      end
      held = verdicts_seen;
      wait_cycles(20);
      if (verdicts_seen != held) begin
        fail("a verdict was taken while verdict_ready was low");
      end
      knobs.ready_mode = READY_RANDOM;
      knobs.ready_percent = 30;
      drain();

      // Verdicts held for hundreds of cycles saturate LAT_MAX
      check_word(ADDR_LAT_MAX, 32'd255);

      // Full load with long stretches of verdict_ready low
      knobs.traffic_on      = 1'b1;
      knobs.traffic_percent = 100;
      for (int i = 0; i < 4; i++) begin
        knobs.ready_mode = READY_LOW;
        wait_cycles(random_range(200, 500));
        knobs.ready_mode    = READY_RANDOM;
        knobs.ready_percent = random_range(10, 90);
        wait_cycles(random_range(200, 400));
      end
      knobs.traffic_on = 1'b0;
      drain();

      // Packet A of 128 bytes whose match only its own rule vector enables,
      // then packet B of 64 bytes that walks to another vector.
      tries = 0;
      do begin
        a = random_bytes(128);
        model.get_state(0, flows[0][1], flow_state);
        judged = model.judge_from(a, context_of(0, flows[0][1]), flow_state);
        hits_a = model.last_hits;
        leaf_a = model.last_index;
        b = random_bytes(64);
        tries++;
      end while (!(judged.match && model.walk(b) != leaf_a && (hits_a & model.rule[model.walk(b)]) == 0) && tries < 5000);
      if (tries >= 5000) begin
        fail("could not build packets A and B for partition 0");
      end
      knobs.ready_mode = READY_LOW;
      send(a, context_of(0, flows[0][1]));
      send(b, context_of(0, flows[0][2]));
      for (int i = 0; i < 12; i++) begin
        int k;
        k = 1 + i % 3;
        send(random_bytes(64), context_of(k, flows[k][i % N_TEST_FLOWS]));
      end
      wait_cycles(300);
      knobs.ready_mode    = READY_RANDOM;
      knobs.ready_percent = 20;
      drain();
      knobs.ready_mode = READY_HIGH;
    endtask

    // Finds a packet for a flow whose verdict from the flow's own state differs
    // from its verdict from another state, so that the check can fail.
    function automatic bit telling_packet(int partition, int flow, int length, group_state_t other,
                                          bit need_match, output byte_queue_t bytes);
      group_state_t own;
      group_state_t copy;
      verdict_t     right;
      verdict_t     wrong;
      for (int tries = 0; tries < 600; tries++) begin
        bytes = random_bytes(length + 7 * (tries / 100));
        model.get_state(partition, flow, own);
        right = model.judge_from(bytes, context_of(partition, flow), own);
        copy  = other;
        wrong = model.judge_from(bytes, context_of(partition, flow), copy);
        if (pack_verdict(right) != pack_verdict(wrong) && (!need_match || right.match)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic void zero_state(output group_state_t flow_state);
      foreach (flow_state[g]) flow_state[g] = '0;
    endfunction

    // Sends a flow sequence in one partition, back to back or with the given
    // idle beats before every packet but the first, once the caller has
    // waited for every queued packet to be accepted. Each packet is
    // chosen so that starting from the wrong state would change its verdict:
    // the previous packet's state when the flow changes, the state from
    // before the flow's last packet when it repeats.
    task automatic flow_sequence(int partition, string pattern, int length, int gap = 0);
      group_state_t shadow[N_FLOWS];
      group_state_t stale[N_FLOWS];
      group_state_t other;
      group_state_t own;
      group_state_t copy;
      byte_queue_t  bytes;
      verdict_t     right;
      verdict_t     wrong;
      int           previous;
      int           flow;

      model.get_all_states(partition, shadow);
      stale    = shadow;
      previous = -1;
      for (int i = 0; i < pattern.len(); i++) begin
        flow  = flows[partition][pattern[i] - "0"];
        other = (previous >= 0 && previous != flow) ? shadow[previous] : stale[flow];
        telling_wanted++;
        for (int tries = 0; tries < 300; tries++) begin
          bytes = random_bytes(length);
          own   = shadow[flow];
          copy  = other;
          right = model.judge_from(bytes, context_of(partition, flow), own);
          wrong = model.judge_from(bytes, context_of(partition, flow), copy);
          if (pack_verdict(right) != pack_verdict(wrong)) begin
            telling_found++;
            break;
          end
        end
        stale[flow]  = shadow[flow];
        shadow[flow] = own;
        send(bytes, context_of(partition, flow), (i == 0) ? 0 : gap);
        previous = flow;
      end
    endtask

    // Runs every flow sequence in every partition, the partitions taking
    // each sequence in turn from the stream. The stream runs four times
    // faster than a partition, so each partition still gets its packets back
    // to back.
    task automatic flow_sequences(string sequences[$], int length, bit read_back = 1'b0);
      foreach (sequences[i]) begin
        wait_sent();
        wait_cycles(1);
        for (int k = 0; k < N_PARTITIONS; k++) begin
          flow_sequence(k, sequences[i], length);
        end
        if (read_back) begin
          drain();
          check_flow_states();
        end
      end
      drain();
    endtask

    // Reads back the used words of the test flows' states in every partition.
    task automatic check_flow_states();
      bit [18:0] addresses[$];
      for (int i = 0; i < N_PARTITIONS * N_GROUPS * 8 * N_TEST_FLOWS; i++) begin
        int k;
        int g;
        int w;
        int f;
        k = i / (N_GROUPS * 8 * N_TEST_FLOWS);
        g = (i / (8 * N_TEST_FLOWS)) % N_GROUPS;
        w = (i / N_TEST_FLOWS) % 8;
        f = i % N_TEST_FLOWS;
        if (active_words[k][g][w]) addresses.push_back(state_address(k, g, flows[k][f], w));
      end
      pause_partitions(4'hF);
      check_tables(addresses);
      pause_partitions(4'h0, 1'b0);
    endtask

    task automatic test_flows();
      string        sequences[$];
      group_state_t other;
      byte_queue_t  bytes;
      int           flow;
      bit           found;
      bit [18:0]    addresses[$];

      knobs.ready_mode    = READY_HIGH;
      knobs.valid_percent = 100;

      // A-A, A-B-A, A-B-C-A at 64, 4, 2 and 1 bytes in every partition. The
      // flow states are read back after each sequence of 4-byte packets,
      // which follow one another at once and leave a wrong starting state in
      // their write-back before later packets can wash it out.
      sequences = '{"000", "01010", "0120120", "3313223"};
      flow_sequences(sequences, 64);
      flow_sequences(sequences, 4, 1'b1);
      flow_sequences(sequences, 2);
      flow_sequences(sequences, 1);

      // One-pair packet of one flow directly followed by another flow
      for (int i = 0; i < 8; i++) begin
        int k;
        k = i % N_PARTITIONS;
        send(random_bytes(1 + i % 2), context_of(k, flows[k][0]));
        send(random_bytes(random_range(1, 12)), context_of(k, flows[k][1]));
        send(random_bytes(2), context_of(k, flows[k][0]));
      end
      drain();

      $display("flow sequences: %0d of %0d packets tell a wrong starting state apart", telling_found, telling_wanted);
      if (6 * telling_found < telling_wanted) begin
        fail("fewer than a sixth of the packets of the flow sequences can tell a wrong starting state apart");
      end

      // Software rewrites the state of the flow that ran last, in every
      // partition, with a state that the next packet can tell apart.
      for (int k = 0; k < N_PARTITIONS; k++) begin
        group_state_t written;
        found = 1'b0;
        flow  = flows[k][2];
        send(random_bytes(40), context_of(k, flow));
        drain();
        for (int round = 0; round < 20 && !found; round++) begin
          model.get_state(k, flow, written);
          for (int g = 0; g < N_GROUPS; g++) begin
            for (int w = 0; w < 8; w++) begin
              if (active_words[k][g][w]) written[g][32 * w +: 32] = (k == 0 && round < 4) ? 32'h0 : random_word(50);
            end
          end
          found = telling_packet(k, flow, 24, written, k == 0 && round < 4, bytes);
        end
        if (!found) begin
          fail($sformatf("no packet of partition %0d tells the rewritten flow state from the state left behind", k));
          continue;
        end
        pause_partitions(4'h1 << k);
        for (int g = 0; g < N_GROUPS; g++) begin
          for (int w = 0; w < 8; w++) begin
            if (active_words[k][g][w]) queue_write(state_address(k, g, flow, w), written[g][32 * w +: 32]);
          end
        end
        flush_writes();
        pause_partitions(4'h0, 1'b0);
        send(bytes, context_of(k, flow));
        drain();
      end

      // State saved before a core reset carries on after it
      for (int k = 0; k < N_PARTITIONS; k++) begin
        flow = flows[k][3];
        send(random_bytes(random_range(3, 30)), context_of(k, flow));
      end
      drain();
      wait_cycles(20);
      core_reset();
      wait_core_ready();
      check_word(ADDR_PAUSE, 32'h0);
      check_word(ADDR_STATUS, 32'h0);
      check_word(ADDR_LAT_MAX, 32'h0);
      zero_state(other);
      for (int k = 0; k < N_PARTITIONS; k++) begin
        int found;
        found = 0;
        foreach (flows[k][i]) begin
          if (telling_packet(k, flows[k][3 - i], random_range(1, 20), other, 1'b0, bytes)) begin
            send(bytes, context_of(k, flows[k][3 - i]));
            found++;
          end
        end
        if (found == 0) begin
          fail($sformatf("no flow state of partition %0d tells itself apart from zero", k));
        end
      end
      drain();
      gap_sequences();
      walk_positions();
      pause_pulses();
    endtask

    // Short packets of partitions 0 and 1 with 0 to 11 idle beats before
    // each, so that the slot stands empty for a varying number of cycles
    // between two packets. A packet of the flow that ran last must carry its
    // state on, and a packet of another flow must start from its own entry.
    task automatic gap_sequences();
      int found;
      int wanted;

      found  = telling_found;
      wanted = telling_wanted;
      for (int gap = 0; gap < 12; gap++) begin
        wait_sent();
        wait_cycles(1);
        for (int k = 0; k < 2; k++) begin
          flow_sequence(k, "0010110", 1 + gap % 4, gap);
        end
      end
      drain();
      $display("gap sequences: %0d of %0d packets tell a wrong starting state apart",
               telling_found - found, telling_wanted - wanted);
      if (4 * (telling_found - found) < telling_wanted - wanted) begin
        fail("fewer than a quarter of the packets of the gap sequences can tell a wrong starting state apart");
      end
    endtask

    // Walks one state bit through positions 1 to 255 of every group of every
    // partition, one byte per packet. Loop vectors are 0, final vectors and
    // the walking byte's masks all ones, and the tree ends at leaf 128, whose
    // rule vector is all ones, so each verdict names the position reached.
    // The flow state read back at the end shows a step that was not stored.
    // The first eight steps also send each partition a packet of another
    // byte, whose leaf has a rule vector of zeros and whose flow starts with
    // all ones in group 3. A rule-register bit that keeps a one, or takes the
    // vector of another partition, then gives that packet a match.
    task automatic walk_positions();
      bit [18:0] addresses[$];
      bit [38:0] node;
      bit [7:0]  zero_byte;
      int        zero_flow[N_PARTITIONS];
      int        zero_leaf;
      int        child;

      pause_partitions(4'hF);

      // TREE
      do zero_byte = 8'($urandom); while (zero_byte == alphabet[0]);
      zero_leaf = random_range(0, 127);
      child     = random_range(1, N_NODES - 3);
      queue_write(key_address(0), 32'h0);
      node = make_test(4'd0, 1'b0, 8'hFF, zero_byte, 11'(child));
      queue_write(node_address(0, 0), node[31:0]);
      queue_write(node_address(0, 1), {25'b0, node[38:32]});
      node = make_leaf(8'd128);
      queue_write(node_address(child, 0), node[31:0]);
      queue_write(node_address(child, 1), {25'b0, node[38:32]});
      node = make_leaf(8'(zero_leaf));
      queue_write(node_address(child + 1, 0), node[31:0]);
      queue_write(node_address(child + 1, 1), {25'b0, node[38:32]});
      for (int w = 0; w < 8; w++) begin
        queue_write(rule_address(128, w), 32'hFFFF_FFFF);
        queue_write(rule_address(zero_leaf, w), 32'h0);
      end

      // PARTITIONS
      for (int k = 0; k < N_PARTITIONS; k++) begin
        do zero_flow[k] = random_range(0, N_FLOWS - 1); while (zero_flow[k] == flows[k][0]);
        queue_write(class_address(k, zero_byte), {26'b0, class_id[k][0]});
        for (int w = 0; w < 8; w++) begin
          queue_write(state_address(k, 3, zero_flow[k], w), 32'hFFFF_FFFF);
        end
      end
      for (int i = 0; i < N_PARTITIONS * N_GROUPS * 8; i++) begin
        int k;
        int g;
        int w;
        k = i / (N_GROUPS * 8);
        g = (i / 8) % N_GROUPS;
        w = i % 8;
        queue_write(vector_address(k, g, AREA_START, w), 32'h0);
        queue_write(vector_address(k, g, AREA_LOOP, w), 32'h0);
        queue_write(vector_address(k, g, AREA_FINAL, w), 32'hFFFF_FFFF);
        queue_write(mask_address(k, g, class_id[k][0], w), 32'hFFFF_FFFF);
        queue_write(state_address(k, g, flows[k][0], w), (w == 0) ? 32'h1 : 32'h0);
        addresses.push_back(state_address(k, g, flows[k][0], w));
      end
      flush_writes();
      pause_partitions(4'h0, 1'b0);

      // WALK
      for (int step = 0; step < 255; step++) begin
        for (int k = 0; k < N_PARTITIONS; k++) begin
          byte_queue_t bytes;
          bytes.push_back(alphabet[0]);
          send(bytes, context_of(k, flows[k][0]));
          if (step < 8) begin
            bytes[0] = zero_byte;
            send(bytes, context_of(k, zero_flow[k]));
          end
        end
      end
      drain();

      pause_partitions(4'hF);
      check_tables(addresses);
      pause_partitions(4'h0, 1'b0);
      walk_held_hits();
    endtask

    // With the walk's tables, partition 0 walks one state bit through one
    // group at a time, three bytes a packet. Each verdict then names the
    // position that the first byte reached, and the second pair hits only
    // higher positions, so a hit that is not kept to the end of its packet
    // changes the verdict. Three starting positions reach positions 1 to 255
    // of every group. The other partitions are left out because every packet
    // takes the tree 8 cycles.
    task automatic walk_held_hits();
      group_state_t state;
      byte_queue_t  bytes;
      int           flow;
      bit           told[$];               // one entry a packet, set when the model names its first position

      flow = flows[0][0];
      repeat (3) bytes.push_back(alphabet[0]);

      for (int g = 0; g < N_GROUPS; g++) begin
        for (int start = 0; start < 3; start++) begin

          // ONE STATE BIT IN THE WALKED GROUP
          pause_partitions(4'h1);
          model.get_state(0, flow, state);
          for (int h = 0; h < N_GROUPS; h++) begin
            for (int w = 0; w < 8; w++) begin
              bit [31:0] word;
              word = (h == g && w == 0) ? 32'h1 << start : 32'h0;
              if (state[h][32 * w +: 32] !== word) queue_write(state_address(0, h, flow, w), word);
            end
          end
          flush_writes();
          pause_partitions(4'h0, 1'b0);

          // PACKETS
          model.get_state(0, flow, state);
          for (int position = start; position < 255; position += 3) begin
            verdict_t v;
            v = model.judge_from(bytes, context_of(0, flow), state);
            told.push_back(v.match && v.rule == position + 1);
            send(bytes, context_of(0, flow));
          end
          drain();
        end
      end

      // Counted from a queue, which the simulator does not fold to its value
      // before the loop (see reset_in_flight).
      $display("held-hit walk: %0d of %0d packets name the position of their first byte",
               told.sum() with (int'(item)), told.size());
      if (told.size() != 255 * N_GROUPS || told.sum() with (int'(item)) != told.size()) begin
        fail("the held-hit walk has packets whose verdict does not name the position of their first byte");
      end
    endtask

    // PAUSE PULSES
    // PAUSE[k] is set and cleared at once while packets of one flow pass,
    // and the next packet of the flow must still start from the state that
    // the packet before it left. The flow is flows[k][0], whose entry
    // walk_positions wrote in every word.
    task automatic pause_pulses();
      byte_queue_t packets[$];
      int          partition;
      int          flow;

      partition = PULSE_PARTITION;
      flow      = flows[partition][0];

      // TABLES IN EVERY WORD
      // A final bit is kept clear up to three positions above a start bit or
      // a loop bit that neither class clears, because such a position is hit
      // whatever state the packet starts from and would fix every verdict.
      pause_partitions(4'h1 << partition);
      for (int g = 0; g < N_GROUPS; g++) begin
        bit [255:0] start;
        bit [255:0] loop;
        bit [255:0] mask0;
        bit [255:0] mask1;
        bit [255:0] fixed;
        bit [255:0] final_bits;
        for (int w = 0; w < 8; w++) begin
          start[32 * w +: 32]      = random_word(12);
          loop[32 * w +: 32]       = random_word(25);
          mask0[32 * w +: 32]      = random_word(75);
          mask1[32 * w +: 32]      = random_word(75);
          final_bits[32 * w +: 32] = random_word(50);
        end
        fixed = start | (loop & mask0 & mask1);
        final_bits &= ~(fixed | (fixed << 1) | (fixed << 2) | (fixed << 3));
        for (int w = 0; w < 8; w++) begin
          queue_write(vector_address(partition, g, AREA_START, w), start[32 * w +: 32]);
          queue_write(vector_address(partition, g, AREA_LOOP, w), loop[32 * w +: 32]);
          queue_write(vector_address(partition, g, AREA_FINAL, w), final_bits[32 * w +: 32]);
          queue_write(mask_address(partition, g, class_id[partition][0], w), mask0[32 * w +: 32]);
          queue_write(mask_address(partition, g, class_id[partition][1], w), mask1[32 * w +: 32]);
        end
      end
      flush_writes();
      pause_partitions(4'h0, 1'b0);

      // THREE PACKETS, VERDICTS HELD AND TAKEN
      // The pause reaches the groups while the second packet's last pair
      // waits for its rule vector.
      pulse_packets(partition, flow, 3, packets);
      pause_pulse(partition, flow, PULSE_LEAD, 1'b1, packets);
      pulse_packets(partition, flow, 3, packets);
      pause_pulse(partition, flow, PULSE_LEAD, 1'b0, packets);

      // EVERY OFFSET
      for (int lead = PULSE_LEAD_FIRST; lead <= PULSE_LEAD_LAST; lead++) begin
        pulse_packets(partition, flow, 2, packets);
        pause_pulse(partition, flow, lead, 1'b0, packets);
      end
    endtask

    // Draws packets of 3 to 8 bytes from the two classes of the pulse tables
    // until the last one, started from the state before the packet ahead of
    // it, would get another verdict and leave another entry.
    task automatic pulse_packets(int partition, int flow, int count, output byte_queue_t packets[$]);
      group_state_t state;
      group_state_t earlier;
      verdict_t     right;
      verdict_t     wrong;

      for (int tries = 0; tries < 400; tries++) begin
        packets.delete();
        model.get_state(partition, flow, state);
        for (int i = 0; i < count; i++) begin
          byte_queue_t bytes;
          for (int b = random_range(3, 8); b > 0; b--) begin
            bytes.push_back(alphabet[random_range(0, 1)]);
          end
          packets.push_back(bytes);
          if (i == count - 2) earlier = state;
          right = model.judge_from(bytes, context_of(partition, flow), state);
        end
        wrong = model.judge_from(packets[count - 1], context_of(partition, flow), earlier);
        if (pack_verdict(right) == pack_verdict(wrong)) continue;
        foreach (state[g]) begin
          if (state[g] != earlier[g]) return;
        end
      end
      fail($sformatf("no packets of flow %0d in partition %0d tell a lost update apart", flow, partition));
    endtask

    // Sends the packets back to back, the first beat lead core cycles before
    // the pulse is launched, then reads the entry back in every group.
    task automatic pause_pulse(int partition, int flow, int lead, bit hold_verdicts, byte_queue_t packets[$]);
      bit [18:0] addresses[$];

      // 25 core cycles are 16 fabric cycles, so starting on a multiple of
      // 25 fixes the phase of the AHB transfers against the packets.
      drain();
      do @(posedge core_clk); while (cycle % 25 != 0);
      note($sformatf("pause pulse: %0d packets of flow %0d in partition %0d, lead %0d, verdicts %0s",
                     packets.size(), flow, partition, lead, hold_verdicts ? "held" : "taken"));
      knobs.ready_mode = hold_verdicts ? READY_LOW : READY_HIGH;
      foreach (packets[i]) begin
        send(packets[i], context_of(partition, flow), (i == 0) ? PULSE_LAUNCH - lead : 0);
      end
      wait_cycles(PULSE_LAUNCH);

      // PULSE
      ahb_list.delete();
      ahb_list.push_back(ahb_transfer(ADDR_PAUSE, 1'b1, 32'h1 << partition));
      ahb_list.push_back(ahb_transfer(ADDR_PAUSE, 1'b1, 32'h0));
      ahb_issue();
      foreach (ahb_list[i]) check_transfer(ahb_list[i], 1'b0);
      if (hold_verdicts) begin
        wait_cycles(PULSE_HOLD);
        knobs.ready_mode = READY_HIGH;
      end
      drain();

      // ENTRY
      for (int i = 0; i < N_GROUPS * 8; i++) begin
        addresses.push_back(state_address(partition, i / 8, flow, i % 8));
      end
      pause_partitions(4'h1 << partition);
      check_tables(addresses);
      pause_partitions(4'h0, 1'b0);
    endtask

    // Writes PAUSE from the first fabric cycle after a core reset, repeating
    // it on ERROR, then rewrites the flows that the reset left uncertain.
    task automatic recover_after_core_reset(realtime released, bit [18:0] table_addresses[$]);
      ahb_t    t;
      ahb_t    result;
      int      attempts;
      realtime ready_by;

      ready_by = released + 24 * core_period + 4 * fabric_period;
      t = ahb_transfer(ADDR_PAUSE, 1'b1, 32'hF);
      attempts = 0;
      forever begin
        ahb_single(t, result, 1'b0);
        attempts++;
        if (!result.done) begin
          fail("PAUSE write after the core reset ended without a response");
          break;
        end
        if (!result.error) begin
          break;
        end
        if (result.start_time > ready_by + fabric_period) begin
          fail($sformatf("transfer started %0.2f ns after the core reset was refused, %0.2f ns are allowed",
                         result.start_time - released, ready_by - released));
        end
        if (attempts > 100) begin
          fail("PAUSE write refused 100 times after the core reset");
          break;
        end
      end
      note($sformatf("PAUSE write after the core reset served at attempt %0d, %0.2f ns after the release",
                     attempts, result.end_time - released));
      check_word(ADDR_PAUSE, 32'hF);

      pause_partitions(4'hF);
      check_tables(table_addresses);
      repair_flows();
      pause_partitions(4'h0, 1'b0);
    endtask

    function automatic void spot_addresses(output bit [18:0] addresses[$]);
      addresses.delete();
      addresses.push_back(key_address(3));
      addresses.push_back(key_address(15));
      addresses.push_back(node_address(0, 0));
      addresses.push_back(node_address(0, 1));
      addresses.push_back(rule_address(leaves[0], rule_word(7)));
      addresses.push_back(rule_address(leaves[2], rule_word(0)));
      addresses.push_back(class_address(2, alphabet[3]));
      addresses.push_back(mask_address(1, active_group(1, 1), class_list[1][1], active_word(1, active_group(1, 1))));
      addresses.push_back(vector_address(3, active_group(3, 0), AREA_START, active_word(3, active_group(3, 0))));
      addresses.push_back(vector_address(0, 3, AREA_LOOP, active_word(0, 3)));
      addresses.push_back(vector_address(2, 0, AREA_FINAL, 2));
      addresses.push_back(vector_address(2, 0, AREA_FINAL, 3));
    endfunction

    // Core resets in mid-traffic at their minimum length, with reads of ID
    // running into them and a packet for partition 3 waiting at the release.
    task automatic test_core_reset();
      ahb_t      result;
      bit [18:0] addresses[$];
      realtime   released;

      knobs.ready_mode      = READY_RANDOM;
      knobs.ready_percent   = 70;
      knobs.traffic_on      = 1'b1;
      knobs.traffic_percent = 80;
      spot_addresses(addresses);

      for (int round = 0; round < 3; round++) begin
        knobs.valid_percent = 90;
        wait_cycles(500 + 137 * round);
        knobs.stop_reads = 1'b0;
        knobs.reset_asserted   = 0;

        fork
          begin
            while (!knobs.stop_reads) begin
              ahb_single(ahb_transfer(ADDR_ID, 1'b0), result);
              if (knobs.reset_asserted == 0 || result.start_time < knobs.reset_asserted) begin
                if (result.done && !result.error && result.rdata !== ID_VALUE) begin
                  fail($sformatf("ID read returned %08h", result.rdata));
                end
              end else if (result.start_time >= knobs.reset_asserted + 5 * fabric_period) begin
                check_transfer(result, 1'b1);
              end
            end
          end
          begin
            wait_cycles(8 + 5 * round);
            knobs.traffic_on    = 1'b0;
            knobs.valid_percent = 100;
            fork
              core_reset();
              begin
                #(DRIVE * 2);
                knobs.reset_asserted = $realtime;
                wait_fabric_cycles(2);
                send_queue.delete();
                send(random_bytes(random_range(1, 70)), context_of(3, random_flow(3)));
                for (int i = 0; i < 6; i++) begin
                  int k;
                  k = i % N_PARTITIONS;
                  send(random_bytes(random_range(1, 90)), context_of(k, random_flow(k)));
                end
                wait_fabric_cycles(5);
                knobs.stop_reads = 1'b1;
              end
            join
            released = $realtime;
          end
        join

        // The reads may still hold the bus at the release, since no bound is
        // given for how long a transfer in progress takes to end.
        if ($realtime > released) begin
          note($sformatf("bus free %0.2f ns after the core reset", $realtime - released));
        end
        recover_after_core_reset(released, addresses);
        if (!first_cycle.exists(0) || first_cycle[0] != first_tready_cycle) begin
          fail($sformatf("packet 0 after the core reset did not go in at the first cycle of s_axis_tready (cycle %0d)",
                         first_tready_cycle));
        end
        knobs.traffic_on = 1'b1;
      end
      wait_cycles(600);
      knobs.traffic_on = 1'b0;
      drain();
      reset_in_flight();
    endtask

    // A short packet of partition 0 cut by a core reset at every third cycle
    // of its way from its last beat to its verdict. A packet that lost its
    // verdict must leave each group's entry of its flow as it was before or
    // after the packet, one that got it must leave the entry after it, and
    // another flow of the partition keeps its entry.
    task automatic reset_in_flight();
      group_state_t old_state;
      group_state_t new_state;
      group_state_t kept;
      bit [18:0]    others[$];
      int           flow;
      bit           lost_verdict[$];              // one entry a reset, set when the verdict was lost
      int           lost;

      knobs.ready_mode    = READY_HIGH;
      knobs.valid_percent = 100;
      flow = flows[0][0];
      for (int g = 0; g < N_GROUPS; g++) begin
        for (int w = 0; w < 8; w++) begin
          if (active_words[0][g][w]) others.push_back(state_address(0, g, flows[0][1], w));
        end
      end

      for (int offset = 0; offset < 45; offset += 3) begin
        int packets;

        // PACKET AND RESET
        drain();
        model.get_state(0, flow, old_state);
        packets = accepted_packets;
        send(random_bytes(random_range(1, 6)), context_of(0, flow));
        while (accepted_packets == packets) @(posedge core_clk);
        model.get_state(0, flow, new_state);
        wait_cycles(offset);
        core_reset();
        wait_core_ready();
        lost_verdict.push_back(uncertain[0][flow]);

        // FLOW ENTRIES
        pause_partitions(4'h1);
        kept = new_state;
        for (int g = 0; g < N_GROUPS; g++) begin
          bit as_before;
          bit as_after;
          as_before = 1'b1;
          as_after  = 1'b1;
          for (int w = 0; w < 8; w++) begin
            bit [31:0] data;
            bit        error;
            if (!active_words[0][g][w]) continue;
            read_word(state_address(0, g, flow, w), data, error);
            if (error) fail($sformatf("flow-state read %05h refused after the core reset", state_address(0, g, flow, w)));
            if (data !== old_state[g][32 * w +: 32]) as_before = 1'b0;
            if (data !== new_state[g][32 * w +: 32]) as_after = 1'b0;
          end
          if (!as_after && !(uncertain[0][flow] && as_before)) begin
            string what;
            what = uncertain[0][flow] ? "neither the state before the packet nor after it"
                                      : "not the state after the packet, whose verdict was given";
            fail($sformatf("group %0d entry of flow %0d after a core reset %0d cycles past the last beat is %s",
                           g, flow, offset, what));
          end
          if (!as_after) kept[g] = old_state[g];
        end
        model.set_state(0, flow, kept);
        uncertain[0][flow] = 1'b0;
        check_tables(others);
        pause_partitions(4'h0, 1'b0);
      end

      // The outcomes are kept in a queue and counted here, not in counters
      // raised in the loop. Verilator 5.046 replaces a variable that was set
      // to a constant before a loop whose body calls a timed task by that
      // constant after the loop, which printed 0 of 0 here.
      lost = lost_verdict.sum() with (int'(item));
      $display("reset in flight: %0d of %0d packets lost their verdict", lost, lost_verdict.size());
      if (lost == 0 || lost == lost_verdict.size()) begin
        fail("the resets in flight did not fall both before and after a verdict");
      end
    endtask

    // Fabric resets in every cycle of a transfer, after odd and even counts.
    task automatic test_fabric_reset();
      ahb_t      result;
      ahb_t      t;
      bit        want_error;
      bit [31:0] want;
      int        kind;

      knobs.ready_mode      = READY_RANDOM;
      knobs.ready_percent   = 80;
      knobs.traffic_on      = 1'b1;
      knobs.traffic_percent = 90;
      kind            = 0;
      transfer_cycles = 14;

      for (int parity = 0; parity < 2; parity++) begin
        for (int at = 0; at < transfer_cycles; at++) begin
          for (int i = 0; i < 1 + parity; i++) begin
            check_table(rule_address(leaves[(i + at) % leaves.size()], rule_word(at + i)));
          end

          want_error = 1'b0;
          case (kind % 4)
            0: t = ahb_transfer(ADDR_ID, 1'b0);
            1: t = ahb_transfer(ADDR_PAUSE, 1'b1, 32'h0);
            2: t = ahb_transfer(node_address(0, 0), 1'b0);
            default: begin
              t = ahb_transfer(class_address(1, alphabet[2]), 1'b1, 32'h3F);
              want_error = 1'b1;
            end
          endcase
          want = (kind % 4 == 0) ? ID_VALUE : model.read_word(t.address);
          kind++;
          fork
            ahb_single(t, result);
            begin
              @(posedge fabric_clk);
              #DRIVE;
              repeat (at) @(posedge fabric_clk);
              #0.3;
              fabric_reset();
            end
          join
          if (result.done) begin
            check_transfer(result, want_error, !t.write, want);
          end

          // A write during the reset is ignored
          if (at == 3) begin
            ahb_through_reset = 1'b1;
            #0.3;
            fabric_rst_n = 1'b0;
            wait_fabric_cycles(2);
            ahb_single(ahb_transfer(ADDR_PAUSE, 1'b1, 32'h5), result);
            wait_fabric_cycles(3);
            wait_cycles(FABRIC_RESET_CORE);
            #0.3;
            fabric_rst_n = 1'b1;
            ahb_through_reset = 1'b0;
          end

          // The slave leaves reset at the second edge after the release and
          // serves a transfer in the next cycle.
          @(posedge fabric_clk);
          #DRIVE;
          ahb_single(ahb_transfer(ADDR_PAUSE, 1'b0), result);
          check_transfer(result, 1'b0, 1'b1, 32'h0);
          check_word(ADDR_ID, ID_VALUE);
        end
      end
      knobs.traffic_on = 1'b0;
      drain();

      reset_in_window(3);
      reset_in_window(0);
    endtask

    // Reads from one partition's window cut by a fabric reset of exactly the
    // minimum length, in every cycle of a transfer that takes as long as
    // the interface note allows. From the first cycle after the slave leaves
    // reset, reads of both end partitions, a key offset and STATUS return
    // their data.
    task automatic reset_in_window(int partition);
      ahb_t      result;
      bit [18:0] near;
      bit [18:0] far;
      bit [18:0] addresses[$];
      int        positions;

      pause_partitions(4'h9);
      near = class_address(partition, alphabet[1]);
      far  = mask_address(3 - partition, active_group(3 - partition, 0), class_list[3 - partition][0],
                          active_word(3 - partition, active_group(3 - partition, 0)));
      addresses = '{near, far, vector_address(partition, active_group(partition, 0), AREA_START,
                                              active_word(partition, active_group(partition, 0))),
                    key_address(4), ADDR_STATUS};
      positions = stated_waits(near) + 3;

      for (int at = 0; at < positions; at++) begin
        fork
          ahb_single(ahb_transfer(near, 1'b0), result);
          begin
            @(posedge fabric_clk);
            #DRIVE;
            repeat (at) @(posedge fabric_clk);
            #0.3;
            fabric_reset();
          end
        join
        if (result.done) begin
          check_transfer(result, 1'b0, 1'b1, model.read_word(near));
        end

        @(posedge fabric_clk);
        #DRIVE;
        ahb_list.delete();
        foreach (addresses[i]) begin
          ahb_list.push_back(ahb_transfer(addresses[i], 1'b0));
        end
        ahb_issue();
        foreach (ahb_list[i]) begin
          check_transfer(ahb_list[i], 1'b0, 1'b1,
                         (ahb_list[i].address == ADDR_STATUS) ? 32'h9 : model.read_word(ahb_list[i].address));
        end
      end
      pause_partitions(4'h0, 1'b0);
    endtask

    // Both resets together in mid-traffic, at their minimum lengths; the run
    // itself starts with the same pulse from a random state.
    task automatic test_both_resets();
      bit [18:0] addresses[$];
      realtime   released;

      spot_addresses(addresses);
      knobs.ready_mode      = READY_RANDOM;
      knobs.ready_percent   = 75;
      knobs.traffic_on      = 1'b1;
      knobs.traffic_percent = 85;
      wait_cycles(900);
      @(posedge core_clk);
      #DRIVE;
      reset_pulse(1'b1, 1'b1, CORE_RESET_CORE, CORE_RESET_FABRIC, FABRIC_RESET_CORE, FABRIC_RESET_FABRIC);
      released = core_release_time;

      // The fabric reset ends last at these lengths. The slave leaves it at
      // the second fabric edge, and the first transfer goes in the cycle after.
      wait_fabric_cycles(2);
      #DRIVE;
      recover_after_core_reset(released, addresses);
      wait_cycles(900);
      knobs.traffic_on = 1'b0;
      drain();
    endtask

    task automatic expect_refused(bit [18:0] address, bit write, bit [31:0] data = 32'h0,
                                  bit [2:0] size = HSIZE_WORD);
      ahb_t result;
      ahb_single(ahb_transfer(address, write, data, size), result);
      check_transfer(result, 1'b1);
    endtask

    task automatic expect_idle_transfer(ahb_t t);
      ahb_t result;
      ahb_single(t, result);
      if (!result.done || result.error || result.waits != 0) begin
        fail($sformatf("%s with htrans %b got %s after %0d waits, expected a zero-wait OKAY",
                       transfer_name(t), t.trans, result.error ? "ERROR" : "OKAY", result.waits));
      end
    endtask

    // Registers, every table, every refusal rule, PAUSE and STATUS, stream
    // handshakes and last-beat lengths.
    task automatic test_config();
      bit [18:0] addresses[$];
      bit [18:0] refused[$];
      bit [31:0] status;
      bit        error;
      int        free_node;
      int        free_class;
      int        free_flow;
      int        free_rule;
      int        free_byte;
      int        s;
      int        beats[$] = '{0, 1, 2, 7};

      knobs.ready_mode = READY_HIGH;

      // REGISTERS
      check_word(ADDR_ID, ID_VALUE);
      check_word(ADDR_PAUSE, 32'h0);
      check_word(ADDR_STATUS, 32'h0);
      check_word(ADDR_LAT_MAX, 32'h0);
      expect_refused(ADDR_ID, 1'b1, 32'hFFFF_FFFF);
      expect_refused(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF);
      check_word(ADDR_ID, ID_VALUE);
      check_word(ADDR_STATUS, 32'h0);
      for (int k = 0; k < N_PARTITIONS; k++) begin
        pause_partitions(4'h1 << k);
        check_word(ADDR_PAUSE, 32'h1 << k);
        check_word(ADDR_STATUS, 32'h1 << k);
      end
      write_word(ADDR_PAUSE, 32'hFFFF_FFF0);
      check_word(ADDR_PAUSE, 32'h0);
      pause_partitions(4'hF);
      write_word(ADDR_PAUSE, 32'hFFFF_FFFF);
      check_word(ADDR_PAUSE, 32'hF);
      check_word(ADDR_STATUS, 32'h1F);

      // EVERY TABLE, WRITTEN AND READ BACK WHILE QUIET
      do free_node = random_range(1, N_NODES - 2); while (node_written[free_node]);
      do free_rule = random_range(2, 254); while (free_rule inside {leaves});
      do free_class = random_range(0, 63); while (free_class inside {class_list[0], class_list[1], class_list[2], class_list[3]});
      do free_flow = random_range(0, 63); while (free_flow == flows[1][0] || free_flow == flows[1][1] || free_flow == flows[1][2] || free_flow == flows[1][3]);
      do free_byte = random_range(0, 255); while (in_alphabet(8'(free_byte)));
      addresses.delete();
      for (int i = 0; i < N_KEYS; i++) begin
        queue_write(key_address(i), $urandom);
        addresses.push_back(key_address(i));
      end
      for (int w = 0; w < 8; w++) begin
        queue_write(rule_address(free_rule, w), $urandom);
        addresses.push_back(rule_address(free_rule, w));
      end
      queue_write(node_address(free_node, 0), $urandom);
      queue_write(node_address(free_node, 1), 32'hFFFF_FFFF);
      addresses.push_back(node_address(free_node, 0));
      addresses.push_back(node_address(free_node, 1));
      for (int k = 0; k < N_PARTITIONS; k++) begin
        queue_write(class_address(k, free_byte), 32'hFFFF_FFFF);
        addresses.push_back(class_address(k, free_byte));
      end
      for (int i = 0; i < N_PARTITIONS * N_GROUPS * 8; i++) begin
        int k;
        int g;
        int v;
        k = i / (N_GROUPS * 8);
        g = (i / 8) % N_GROUPS;
        v = i % 8;
        if (v == (3 * g + k) % 8) begin
          queue_write(mask_address(k, g, free_class, v), $urandom);
          queue_write(state_address(k, g, free_flow, v), $urandom);
          addresses.push_back(mask_address(k, g, free_class, v));
          addresses.push_back(state_address(k, g, free_flow, v));
        end
        if (active_words[k][g][v]) begin
          addresses.push_back(vector_address(k, g, AREA_START, v));
          addresses.push_back(vector_address(k, g, AREA_LOOP, v));
          addresses.push_back(vector_address(k, g, AREA_FINAL, v));
          addresses.push_back(mask_address(k, g, class_list[k][v % N_CLASSES_USED], v));
          addresses.push_back(state_address(k, g, flows[k][v % N_TEST_FLOWS], v));
        end else if (active_words[k][g][(v + 7) % 8] || (active_words[k][g] == 0 && v == g)) begin
          // Beside an active word; writing this one must leave that alone.
          queue_write(vector_address(k, g, AREA_START, v), $urandom);
          queue_write(vector_address(k, g, AREA_LOOP, v), $urandom);
          queue_write(mask_address(k, g, class_list[k][0], v), $urandom);
          addresses.push_back(vector_address(k, g, AREA_START, v));
          addresses.push_back(vector_address(k, g, AREA_LOOP, v));
          addresses.push_back(vector_address(k, g, AREA_FINAL, v));
          addresses.push_back(mask_address(k, g, class_list[k][0], v));
        end
      end
      for (int i = 0; i < N_ALPHABET; i++) begin
        addresses.push_back(class_address(i % N_PARTITIONS, alphabet[i]));
      end
      foreach (leaves[i]) begin
        addresses.push_back(rule_address(leaves[i], rule_word(i)));
      end
      addresses.push_back(node_address(0, 0));
      addresses.push_back(node_address(0, 1));
      flush_writes();
      check_tables(addresses);

      // SIZE AND ALIGNMENT
      for (int size = 0; size < 8; size++) begin
        if (size == HSIZE_WORD) continue;
        expect_refused(ADDR_ID, 1'b0, 0, 3'(size));
        expect_refused(ADDR_PAUSE, 1'b1, 32'h0, 3'(size));
        expect_refused(rule_address(free_rule, 2), 1'b1, 32'h0, 3'(size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_refused(ADDR_ID + offset, 1'b0);
        expect_refused(ADDR_PAUSE + offset, 1'b1, 32'h0);
        expect_refused(rule_address(free_rule, 3) + offset, 1'b1, 32'h0);
        expect_refused(class_address(2, free_byte) + offset, 1'b1, 32'h0);
      end
      check_word(ADDR_PAUSE, 32'hF);
      check_tables('{rule_address(free_rule, 2), rule_address(free_rule, 3), class_address(2, free_byte)});

      // UNMAPPED ADDRESSES
      refused = '{'h00010, 'h0003C, 'h00080, 'h000BC, 'h03FFC, 'h06000, 'h06004, 'h07FFC, 'h0C000, 'h0C004,
                  'h0FFFC, 'h10400, 'h11FFC, 'h13060, 'h13FFC, 'h1A000, 'h1A800, 'h1B000, 'h1FFFC,
                  'h2A000, 'h4B040, 'h50000, 'h5A000, 'h60000, 'h7FFFC};
      foreach (refused[i]) begin
        expect_refused(refused[i], 1'b0);
        expect_refused(refused[i], 1'b1, 32'hFFFF_FFFF);
      end

      // TRANSFER TYPES
      expect_idle_transfer(ahb_transfer(ADDR_PAUSE, 1'b1, 32'h0, HSIZE_WORD, HTRANS_IDLE));
      expect_idle_transfer(ahb_transfer(ADDR_PAUSE, 1'b1, 32'h0, HSIZE_WORD, HTRANS_BUSY));
      expect_idle_transfer(ahb_transfer(ADDR_PAUSE, 1'b1, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
      expect_idle_transfer(ahb_transfer(ADDR_ID, 1'b1, 32'h0, 3'b000, HTRANS_IDLE));
      check_word(ADDR_PAUSE, 32'hF);
      addresses = refused;
      addresses.push_front(ADDR_KEY);
      addresses.push_back(key_address(0));
      addresses.push_back(rule_address(0, rule_word(0)));
      addresses.push_back(rule_address(0, rule_word(7)));
      addresses.push_back(node_address(0, 0));
      addresses.push_back(node_address(0, 1));
      addresses.push_back(class_address(0, 0));
      addresses.push_back(mask_address(0, 0, class_list[0][0], active_word(0, 0)));
      addresses.push_back(vector_address(0, 0, AREA_START, active_word(0, 0)));
      addresses.push_back(vector_address(1, 0, AREA_FINAL, 1));
      addresses.push_back(vector_address(2, 0, AREA_FINAL, 2));

      // Back-to-back burst of reads with refusals among them
      ahb_list.delete();
      foreach (addresses[i]) begin
        ahb_list.push_back(ahb_transfer(addresses[i], 1'b0, 0, HSIZE_WORD, (i % 3 == 1) ? HTRANS_SEQ : HTRANS_NONSEQ));
      end
      ahb_issue();
      foreach (ahb_list[i]) begin
        bit unmapped;
        unmapped = decode(ahb_list[i].address).area == AREA_NONE;
        check_transfer(ahb_list[i], unmapped, !unmapped, model.read_word(ahb_list[i].address));
      end

      // PARTITION TABLES WHILE NOT PAUSED, TOP TABLES WHILE NOT QUIET
      pause_partitions(4'hE);
      expect_refused(class_address(0, alphabet[1]), 1'b0);
      expect_refused(class_address(0, alphabet[1]), 1'b1, 32'h15);
      expect_refused(mask_address(0, 3, class_list[0][2], active_word(0, 3)), 1'b1, 32'h0);
      expect_refused(state_address(0, 1, flows[0][1], active_word(0, 1)), 1'b1, 32'h0);
      expect_refused(vector_address(0, 2, AREA_FINAL, 4), 1'b1, 32'hFFFF_FFFF);
      expect_refused(key_address(2), 1'b1, 32'h3F);
      expect_refused(rule_address(leaves[3], rule_word(3)), 1'b1, 32'hA5A5_A5A5);
      expect_refused(node_address(0, 1), 1'b1, 32'h0);
      check_table(class_address(1, alphabet[1]));
      check_table(rule_address(leaves[3], rule_word(3)));
      check_table(node_address(0, 1));
      check_table(key_address(2));
      write_word(class_address(1, free_byte), 32'h2A);
      pause_partitions(4'h0, 1'b0);
      expect_refused(class_address(3, alphabet[4]), 1'b0);
      expect_refused(vector_address(3, active_group(3, 0), AREA_START, active_word(3, active_group(3, 0))), 1'b1, 32'h0);
      pause_partitions(4'hF);
      check_tables('{class_address(0, alphabet[1]), mask_address(0, 3, class_list[0][2], active_word(0, 3)),
                     state_address(0, 1, flows[0][1], active_word(0, 1)), vector_address(0, 2, AREA_FINAL, 4),
                     key_address(2), rule_address(leaves[3], rule_word(3)), node_address(0, 1),
                     class_address(1, free_byte),
                     vector_address(3, active_group(3, 0), AREA_START, active_word(3, active_group(3, 0)))});

      // PAUSE AND STATUS WITH TRAFFIC
      pause_partitions(4'h0, 1'b0);
      pause_partitions(4'h4);
      s = next_sequence;
      send(random_bytes(20), context_of(0, flows[0][0]));
      send(random_bytes(9), context_of(1, flows[1][0]));
      send(random_bytes(30), context_of(2, flows[2][0]));
      send(random_bytes(17), context_of(0, flows[0][1]));
      send(random_bytes(64), context_of(3, flows[3][0]));
      wait_cycles(300);
      if (!verdict_cycle.exists(s) || !verdict_cycle.exists(s + 1) || verdict_cycle[s] < first_cycle[s]) begin
        fail("packets ahead of the one for the paused partition got no verdict");
      end
      if (verdict_cycle.exists(s + 2) && verdict_cycle[s + 2] > first_cycle[s + 2]) begin
        fail("the packet for the paused partition got its verdict while paused");
      end
      if (s_axis_tready !== 1'b0) begin
        fail("stream not held by the first beat for a paused partition");
      end
      check_word(ADDR_STATUS, 32'h4);
      pause_partitions(4'h0, 1'b0);
      drain();

      // STATUS while a long packet runs in the partition being paused
      s = next_sequence;
      send(random_bytes(1600), context_of(1, flows[1][1]));
      wait_cycles(150);
      write_word(ADDR_PAUSE, 32'h2);
      read_word(ADDR_STATUS, status, error);
      if (error || status !== 32'h0) begin
        fail($sformatf("STATUS is %08h while partition 1 still matches its packet", status));
      end
      pause_partitions(4'h2);
      if (!verdict_cycle.exists(s) || verdict_cycle[s] < first_cycle[s]) begin
        fail("partition 1 shows paused before its started packet has its verdict");
      end
      write_word(ADDR_LAT_MAX, 32'hFFFF_FFFF);
      check_word(ADDR_LAT_MAX, 32'h0);
      pause_partitions(4'h0, 1'b0);

      // LAST BEATS OF EVERY LENGTH, GAPS AND VERDICT BACKPRESSURE
      knobs.ready_mode    = READY_RANDOM;
      knobs.ready_percent = 40;
      knobs.valid_percent = 60;
      foreach (beats[m]) begin
        for (int r = 1; r <= 8; r++) begin
          int k;
          k = (m + r) % N_PARTITIONS;
          send(random_bytes(8 * beats[m] + r), context_of(k, random_flow(k)), random_range(0, 3));
        end
      end
      drain();
      knobs.valid_percent = 100;
      knobs.ready_mode    = READY_HIGH;
    endtask

    task automatic test_random();
      knobs.ready_mode      = READY_RANDOM;
      knobs.traffic_on      = 1'b1;
      for (int phase = 0; phase < 6; phase++) begin
        knobs.ready_percent        = random_range(20, 100);
        knobs.valid_percent        = random_range(40, 100);
        knobs.traffic_percent      = random_range(50, 100);
        knobs.long_percent = random_range(0, 15);
        wait_cycles(700);
      end
      knobs.traffic_on = 1'b0;
      drain();
    endtask

    task automatic set_shift_clock(int phase, bit level);
      case (phase)
        0: shift_clk0 = level;
        1: shift_clk1 = level;
        2: shift_clk2 = level;
        3: shift_clk3 = level;
      endcase
    endtask

    // Shifts one phase group with random scan data while the functional
    // clocks stand low, then checks that the slice works again after both
    // resets at their minimum lengths.
    task automatic test_shift();
      int      phase;
      int      shift_cycles;
      realtime shift_start;

      phase        = 0;
      shift_cycles = 400;
      void'($value$plusargs("phase=%d", phase));
      if (phase < 0 || phase > 3) begin
        fail($sformatf("+phase=%0d names no shift clock", phase));
        return;
      end

      // STOP THE FUNCTIONAL CLOCKS
      knobs.core_clock_on   = 1'b0;
      knobs.fabric_clock_on = 1'b0;
      #(2 * fabric_period);
      if (core_clk !== 1'b0 || fabric_clk !== 1'b0) begin
        fail("functional clocks did not stop low");
      end

      // SHIFT
      // Shift loads arbitrary data into the pipeline flags with the reset held
      // off, so the assertions stay off until the reset after it has reached
      // the partitions.
      set_assertions(1'b0);
      test_mode = 1'b1;
      scan_en   = 1'b1;
      #1.0;
      shift_start = $realtime;
      $display("FIGURE shift_start_ns %0.3f", shift_start);
      for (int i = 0; i < shift_cycles; i++) begin
        set_shift_clock(phase, 1'b1);
        #DRIVE;
        scan_in = 72'({$urandom, $urandom, $urandom});
        #(0.625 - DRIVE);
        set_shift_clock(phase, 1'b0);
        #0.625;
      end
      $display("FIGURE shift_end_ns %0.3f", $realtime);
      note($sformatf("%0d cycles on shift_clk%0d", shift_cycles, phase));
      if (core_clk !== 1'b0 || fabric_clk !== 1'b0) begin
        fail("a functional clock moved during the shift");
      end

      // BACK TO FUNCTIONAL MODE
      // The resets go low before the clocks restart, so that no output of the
      // shifted state is judged; they are counted from the first edges.
      #1.0;
      scan_en   = 1'b0;
      test_mode = 1'b0;
      scan_in   = '0;
      #1.0;
      core_rst_n   = 1'b0;
      fabric_rst_n = 1'b0;
      knobs.core_clock_on   = 1'b1;
      knobs.fabric_clock_on = 1'b1;
      reset_pulse(1'b1, 1'b1, CORE_RESET_CORE, CORE_RESET_FABRIC, FABRIC_RESET_CORE, FABRIC_RESET_FABRIC);
      wait_core_ready();
      set_assertions(1'b1);

      // RESET VALUES
      check_word(ADDR_ID, ID_VALUE);
      check_word(ADDR_PAUSE, 32'h0);
      check_word(ADDR_STATUS, 32'h0);
      check_word(ADDR_LAT_MAX, 32'h0);

      check_class_tables();
    endtask

    // Writes every class-table entry and checks them with traffic. Bytes of
    // even and odd bit count get the complementary classes A and B, and
    // positions 0 to 63 of one group form a chain that only the class sequence
    // A B B A A B B A ... climbs, so a 64-byte packet matches rule 63 only if
    // every byte decodes right. Each packet has a zeroed flow of its own,
    // because a chain left by an earlier packet would reach position 63 within
    // a few bytes.
    task automatic check_class_tables();
      bit [5:0]    class_a[N_PARTITIONS];
      bit [5:0]    class_b[N_PARTITIONS];
      int          last_entry[N_PARTITIONS];
      int          flow[N_PARTITIONS][4];
      byte_queue_t packets[N_PARTITIONS][4];
      bit [7:0]    even_bytes[$];
      bit [7:0]    odd_bytes[$];
      bit [18:0]   addresses[$];
      bit [38:0]   leaf;
      int          picked[$];
      int          index;
      int          matched;

      // TABLES THAT THE CHAIN NEEDS
      pause_partitions(4'hF);
      index = random_range(1, 255);
      leaf  = make_leaf(8'(index));
      queue_write(node_address(0, 0), leaf[31:0]);
      queue_write(node_address(0, 1), {25'b0, leaf[38:32]});
      for (int w = 0; w < 8; w++) begin
        queue_write(rule_address(index, w), (w == 1) ? 32'h8000_0000 : 32'h0);
      end
      for (int k = 0; k < N_PARTITIONS; k++) begin
        do class_a[k] = 6'($urandom); while (!($countones(class_a[k]) inside {[2:4]}));
        class_b[k]    = ~class_a[k];
        last_entry[k] = random_range(0, 255);
        picked.delete();
        for (int j = 0; j < 4; j++) begin
          do flow[k][j] = random_range(0, N_FLOWS - 1); while (flow[k][j] inside {picked});
          picked.push_back(flow[k][j]);
        end
        for (int w = 0; w < 2; w++) begin
          // Classes one bit away from A or B, and the all-zero and all-one
          // contents of an entry never written, must break the chain.
          queue_write(mask_address(k, k, 0, w), 32'h0);
          queue_write(mask_address(k, k, 63, w), 32'h0);
          for (int j = 0; j < 6; j++) begin
            queue_write(mask_address(k, k, class_a[k] ^ (6'd1 << j), w), 32'h0);
            queue_write(mask_address(k, k, class_b[k] ^ (6'd1 << j), w), 32'h0);
          end
          // Word 7 of mask A is written first and read back at the end,
          // to show a write of words 0 and 1 that spills into it.
          if (w == 0) begin
            queue_write(mask_address(k, k, class_a[k], 7), $urandom);
            addresses.push_back(mask_address(k, k, class_a[k], 7));
          end
          queue_write(mask_address(k, k, class_a[k], w), 32'h9999_9999);
          queue_write(mask_address(k, k, class_b[k], w), 32'h6666_6666);
          queue_write(vector_address(k, k, AREA_START, w), (w == 0) ? 32'h1 : 32'h0);
          queue_write(vector_address(k, k, AREA_LOOP, w), 32'h0);
          queue_write(vector_address(k, k, AREA_FINAL, w), (w == 1) ? 32'h8000_0000 : 32'h0);
          for (int j = 0; j < 4; j++) begin
            queue_write(state_address(k, k, flow[k][j], w), 32'h0);
          end
        end
      end

      // EVERY ENTRY
      // The entry written last gets class 0, which no other entry holds, so
      // that an entry taking every class write shows. It is read back instead
      // of being sent.
      for (int b = 0; b < 256; b++) begin
        for (int k = 0; k < N_PARTITIONS; k++) begin
          if (b != last_entry[k]) begin
            queue_write(class_address(k, b), {26'($urandom), $countones(b) % 2 ? class_b[k] : class_a[k]});
          end
        end
      end
      for (int k = 0; k < N_PARTITIONS; k++) begin
        queue_write(class_address(k, last_entry[k]), {26'($urandom), 6'd0});
        addresses.push_back(class_address(k, last_entry[k]));
      end

      // The last access of each partition carries class 0 as well, so an
      // entry that loads in every cycle shows.
      for (int k = 0; k < N_PARTITIONS; k++) begin
        for (int g = 0; g < N_GROUPS; g++) begin
          if (g != k) queue_write(vector_address(k, g, AREA_FINAL, 1), 32'h0);
        end
      end
      flush_writes();
      pause_partitions(4'h0, 1'b0);

      // PACKETS
      // Chain position i takes class A when i % 4 is 0 or 3. Each byte value
      // but the last-written one goes to one position of one of the four
      // packets, at random; the spare position takes a byte value twice.
      for (int k = 0; k < N_PARTITIONS; k++) begin
        even_bytes.delete();
        odd_bytes.delete();
        for (int b = 0; b < 256; b++) begin
          if (b == last_entry[k]) continue;
          if ($countones(b) % 2) odd_bytes.push_back(8'(b));
          else even_bytes.push_back(8'(b));
        end
        even_bytes.shuffle();
        odd_bytes.shuffle();
        even_bytes.push_back(even_bytes[0]);
        odd_bytes.push_back(odd_bytes[0]);
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 64; i++) begin
            packets[k][j].push_back((i % 4 == 0 || i % 4 == 3) ? even_bytes.pop_front() : odd_bytes.pop_front());
          end
        end
      end

      matched = matches_seen;
      knobs.ready_mode = READY_HIGH;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < N_PARTITIONS; k++) begin
          send(packets[k][j], context_of(k, flow[k][j]));
        end
      end
      drain();
      if (matches_seen - matched != 4 * N_PARTITIONS) begin
        fail($sformatf("%0d of %0d class-table packets matched rule 63", matches_seen - matched, 4 * N_PARTITIONS));
      end

      // Partition 0's whole table is read back as well, so that an entry
      // changed by an access to another entry or table shows.
      for (int b = 0; b < 256; b++) begin
        addresses.push_back(class_address(0, b));
      end
      pause_partitions(4'hF);
      check_tables(addresses);
      pause_partitions(4'h0, 1'b0);
    endtask

  endclass

  sme_bench bench;

  // ===========================================================================
  // RUN
  // ===========================================================================

  initial begin : watchdog
    watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $finish;
  end

  initial begin : main
    int rules;

    // The slice's own assertions read pipeline flags that hold random values
    // until the first reset has travelled to the partitions.
    set_assertions(1'b0);

    errors           = 0;
    telling_found    = 0;
    telling_wanted   = 0;
    cycle            = 0;
    next_sequence    = '0;
    receiving        = 1'b0;
    accepted_bytes   = 0;
    accepted_packets = 0;
    verdicts_seen    = 0;
    matches_seen     = 0;
    ahb_through_reset = 1'b0;
    data_phase_ours  = 1'b0;
    ahb_transfers    = 0;
    ahb_min_waits    = 1000;
    ahb_max_waits    = 0;
    ahb_bounded_max  = 0;
    ahb_after_reset_max = 0;
    last_error_first = 1'b0;
    last_fabric_rst_n = 1'b0;
    fabric_reset_edges   = 0;
    fabric_release_edges = 0;
    last_core_rst_n  = 1'b0;
    core_reset_edges = 0;
    port_latency_max = 0;
    last_verdict_valid = 1'b0;
    tready_seen_high = 1'b0;
    foreach (uncertain[k, f]) uncertain[k][f] = 1'b0;
    foreach (rule_seen[i]) rule_seen[i] = 1'b0;
    model = new();
    bench = new();

    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    shift_clk0   = 1'b0;
    shift_clk1   = 1'b0;
    shift_clk2   = 1'b0;
    shift_clk3   = 1'b0;
    scan_in      = '0;
    ahb_hwdata   = '0;
    drive_ahb_idle();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "flows":        layout = 0;
      "config":       layout = 1;
      "latency":      layout = 2;
      "workload":     layout = 2;
      "random":       layout = 3;
      "both_resets":  layout = 3;
      "long":         layout = 4;
      "core_reset":   layout = 5;
      "backpressure": layout = 6;
      default:        layout = 7;
    endcase
    void'($value$plusargs("layout=%d", layout));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    // Both resets at their minimum lengths from time zero for the reset run,
    // a longer start for the others.
    if (test_name == "both_resets") begin
      bench.reset_pulse(1'b1, 1'b1, CORE_RESET_CORE, CORE_RESET_FABRIC, FABRIC_RESET_CORE, FABRIC_RESET_FABRIC);
    end else begin
      bench.reset_pulse(1'b1, 1'b1, 32, 12, 32, 12);
    end
    bench.wait_core_ready();
    set_assertions(1'b1);
    bench.wait_fabric_cycles(8);

    // The shift scrambles every register, so its run configures afterwards,
    // and the workload writes its own tables.
    if (test_name != "shift" && test_name != "workload") begin
      bench.configure();
    end

    case (test_name)
      "workload":          bench.test_workload();
      "latency":           bench.test_latency();
      "long":              bench.test_long();
      "frames":            bench.test_frames();
      "backpressure":      bench.test_backpressure();
      "flows":             bench.test_flows();
      "core_reset":        bench.test_core_reset();
      "fabric_reset":      bench.test_fabric_reset();
      "both_resets":       bench.test_both_resets();
      "config":            bench.test_config();
      "random":            bench.test_random();
      "shift":             bench.test_shift();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    bench.drain();
    bench.wait_cycles(40);
    bench.check_latency_bound();
    if (verdict_valid === 1'b1) begin
      fail($sformatf("verdict %08h presented with no packet waiting", verdict_data));
    end

    rules = 0;
    foreach (rule_seen[i]) rules += rule_seen[i];
    $display("packets %0d, verdicts %0d, matches %0d on %0d rules, bytes %0d, AHB transfers %0d (waits %0d to %0d, at most %0d outside the rule and node tables, %0d on a first transfer after a fabric reset)",
             accepted_packets, verdicts_seen, matches_seen, rules, accepted_bytes, ahb_transfers, ahb_min_waits,
             ahb_max_waits, ahb_bounded_max, ahb_after_reset_max);
    $display("FIGURE cycles %0d", cycle);
    if (verdicts_seen == 0) begin
      fail("no verdict was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
