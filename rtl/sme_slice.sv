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

endmodule
