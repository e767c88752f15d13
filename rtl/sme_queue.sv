// Flop queue with its entry bits spread over the four phase clocks.
module sme_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int CONTROL_PHASE = 0,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic [3:0]            clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  valid,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    write;
  logic                    read;

  assign write = push & ~full;
  assign read = pop & valid;
  assign valid = count != 0;
  assign full = count == COUNT_BITS'(DEPTH);

  // POINTERS
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic [DEPTH-1:0] store;

    always_ff @(posedge clk[i % 4]) begin
      if (write) begin
        store[write_pointer] <= push_data[i];
      end
    end

    assign head[i] = store[read_pointer];
  end

endmodule
