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

endmodule
