`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_PERIOD = 640;
  localparam int FABRIC_PERIOD = 1000;
  localparam int SETTLE_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h534D_0104;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // PACKET STREAM
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0]  s_axis_tkeep = 'x;
  logic        s_axis_tlast = 1'bx;
  logic [7:0]  s_axis_tuser = 'x;

  // VERDICTS
  logic        verdict_valid;
  logic        verdict_ready = 1'b1;
  logic [31:0] verdict_data;

  // CONFIGURATION
  logic        ahb_hsel = 1'b0;
  logic [18:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // SCAN
  logic [71:0] scan_out;

  sme_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data (verdict_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .shift_clk0   (1'b0),
    .shift_clk1   (1'b0),
    .shift_clk2   (1'b0),
    .shift_clk3   (1'b0),
    .scan_in      (72'b0),
    .scan_out     (scan_out)
  );

  // The fabric clock starts a third of a period late, so that no edge of the
  // two clocks meets another in the run.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(FABRIC_PERIOD / 3);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // RESET LENGTHS
  // Each reset is held until both clocks have seen its minimum count of rising
  // edges. A plusarg can shorten one, or leave it out (0 and 0).
  int core_reset_core = 16;
  int core_reset_fabric = 6;
  int fabric_reset_core = 10;
  int fabric_reset_fabric = 6;
  int errors = 0;
  int samples = 0;
  bit checking = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_core=%d", core_reset_core));
    void'($value$plusargs("core_reset_fabric=%d", core_reset_fabric));
    void'($value$plusargs("fabric_reset_core=%d", fabric_reset_core));
    void'($value$plusargs("fabric_reset_fabric=%d", fabric_reset_fabric));
  end

  task automatic hold_reset(ref logic reset_n, input int core_edges, input int fabric_edges);
    int core_seen = 0;
    int fabric_seen = 0;
    if (core_edges == 0 && fabric_edges == 0) begin
      return;
    end
    reset_n = 1'b0;
    fork
      while (core_seen < core_edges) begin
        @(posedge core_clk);
        core_seen++;
      end
      while (fabric_seen < fabric_edges) begin
        @(posedge fabric_clk);
        fabric_seen++;
      end
    join
    #100;
    reset_n = 1'b1;
  endtask

  // CONTROL OUTPUTS
  function automatic void check_controls(string clock);
    logic [3:0] controls;
    controls = {s_axis_tready, verdict_valid, ahb_hreadyout, ahb_hresp};
    samples++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 5) begin
        $display("fourstate: at %0t ps (%s edge) tready %b verdict_valid %b hreadyout %b hresp %b",
                 $time, clock, s_axis_tready, verdict_valid, ahb_hreadyout, ahb_hresp);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check_controls("core");
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      check_controls("fabric");
    end
  end

  // ONE READ OF ID
  task automatic read_id(output logic [31:0] data, output logic response);
    @(posedge fabric_clk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 19'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge fabric_clk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
      #100;
    end
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic response;

    // Clocks run from an unknown state before either reset is applied.
    repeat (5) @(posedge core_clk);
    #100;
    fork
      hold_reset(core_rst_n, core_reset_core, core_reset_fabric);
      hold_reset(fabric_rst_n, fabric_reset_core, fabric_reset_fabric);
    join
    checking = 1'b1;
    $display("fourstate: resets released at %0t ps (core %0d/%0d, fabric %0d/%0d edges)", $time,
             core_reset_core, core_reset_fabric, fabric_reset_core, fabric_reset_fabric);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    read_id(data, response);
    if (response !== 1'b0 || data !== ID_VALUE) begin
      errors++;
      $display("fourstate: ID read gave hresp %b data %h, expected OKAY and %h", response, data, ID_VALUE);
    end
    repeat (20) @(posedge core_clk);

    if (samples == 0) begin
      errors++;
      $display("fourstate: no sample of the control outputs was taken");
    end
    if (errors != 0) begin
      $error("fourstate: %0d of %0d samples or reads failed", errors, samples);
    end else begin
      $display("fourstate: PASS, %0d samples of the control outputs known, ID read %h", samples, data);
    end
    $finish;
  end

endmodule
