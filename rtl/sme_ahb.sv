// AHB-Lite slave in the fabric clock domain, handing each transfer to the core domain.
module sme_ahb (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [18:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // HANDSHAKE TO THE CORE DOMAIN
  output logic        request_toggle,
  output logic [16:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready
);

  // SYNCHRONISERS
  logic acknowledge_seen;
  logic core_ready_seen;

  sme_sync u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_seen)
  );

  sme_sync u_ready_sync (
    .clk(clk),
    .d  (core_ready),
    .q  (core_ready_seen)
  );

  // RESET AGE
  // The request toggle is cleared only from the fourth edge of a fabric reset, after the core
  // half has seen the reset, so that the core never takes the falling toggle for a request.
  logic [2:0] reset_age_q;
  logic       toggle_clear;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_age_q <= '0;
    end else begin
      reset_age_q <= {reset_age_q[1:0], 1'b1};
    end
  end

  assign toggle_clear = (~rst_n & reset_age_q[2]) | ~core_ready_seen;

  // ADDRESS PHASE
  logic address_phase;
  logic transfer_fault;

  logic htrans_sequential_unused;

  assign htrans_sequential_unused = htrans[0];
  assign address_phase = hsel & htrans[1] & hready;
  assign transfer_fault = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~core_ready_seen;

  // DATA PHASE
  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND,
    DONE
  } state_t;

  state_t state_q;
  logic   settled;

  assign settled = acknowledge_seen == request_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE, DONE, ERROR_SECOND: begin
          if (address_phase) begin
            state_q <= transfer_fault ? ERROR_FIRST : LAUNCH;
          end else begin
            state_q <= IDLE;
          end
        end
        LAUNCH: begin
          if (!core_ready_seen) begin
            state_q <= ERROR_FIRST;
          end else if (settled) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready_seen) begin
            state_q <= ERROR_FIRST;
          end else if (settled) begin
            state_q <= response_error ? ERROR_FIRST : DONE;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_SECOND;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Held address and data
  always_ff @(posedge clk) begin
    if (address_phase && (state_q == IDLE || state_q == DONE || state_q == ERROR_SECOND)) begin
      request_address <= haddr[18:2];
      request_write <= hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == LAUNCH && settled) begin
      request_wdata <= hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      request_toggle <= 1'b0;
    end else if (rst_n && state_q == LAUNCH && settled) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == WAIT && settled) begin
      hrdata <= response_rdata;
    end
  end

  // RESPONSE
  assign hreadyout = (state_q == IDLE) | (state_q == DONE) | (state_q == ERROR_SECOND);
  assign hresp = (state_q == ERROR_FIRST) | (state_q == ERROR_SECOND);

endmodule
