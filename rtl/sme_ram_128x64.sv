// Two-port 128x64 register file with each port's clock gated by its access.
module sme_ram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_access;
  logic read_access;
  logic write_gclk;
  logic read_gclk;

  assign write_access = write_enable & ~test_mode;
  assign read_access = read_enable & ~test_mode;

  sme_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_access),
    .test_enable(1'b0),
    .gclk       (write_gclk)
  );

  sme_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_access),
    .test_enable(1'b0),
    .gclk       (read_gclk)
  );

  fakeregfile_128x64 u_ram (
    .wclk     (write_gclk),
    .wen_in   (write_access),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_gclk),
    .ren_in   (read_access),
    .raddr_in (read_addr),
    .rdata_out(read_data)
  );

endmodule
