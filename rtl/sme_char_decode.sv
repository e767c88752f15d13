// Class table of one partition with a read port for each byte lane.
module sme_char_decode (
  input  logic [3:0] clk,
  input  logic       test_mode,

  // BYTES IN P0
  input  logic [7:0] byte0,
  input  logic [7:0] byte1,

  // CONFIGURATION
  input  logic       cfg_busy,
  input  logic [7:0] cfg_entry,
  input  logic       cfg_write,
  input  logic [5:0] cfg_wdata,

  // CLASSES IN P1
  output logic [5:0] class0,
  output logic [5:0] class1
);

  logic [5:0]   class_table [256];
  logic [255:0] entry_write;
  logic [255:0] entry_clk;
  logic [7:0]   port0_addr;
  logic [5:0]   class0_d;
  logic [5:0]   class1_d;

  // TABLE ENTRIES
  for (genvar e = 0; e < 256; e++) begin : g_entry
    assign entry_write[e] = cfg_write & (cfg_entry == 8'(e));

    sme_clock_gate u_clock_gate (
      .clk        (clk[e % 4]),
      .enable     (entry_write[e]),
      .test_enable(test_mode),
      .gclk       (entry_clk[e])
    );

    logic [5:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= cfg_wdata;
    end

    assign class_table[e] = entry_q;
  end

  // READ PORTS
  // Port 0 serves configuration reads, which only come while no pair is in flight.
  assign port0_addr = cfg_busy ? cfg_entry : byte0;
  assign class0_d = class_table[port0_addr];
  assign class1_d = class_table[byte1];

  sme_phase_reg #(
    .WIDTH(12)
  ) u_class_reg (
    .clk(clk),
    .d  ({class1_d, class0_d}),
    .q  ({class1, class0})
  );

endmodule
