// Rule table on one SRAM port, shared in turn by the four feeders and software, with the rule registers.
module sme_rules #(
  parameter int CONTROL_PHASE = 0
) (
  input  logic              [3:0] clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // LEAVES AND FEEDERS
  input  logic              [3:0] leaf_valid,
  input  logic         [3:0][7:0] leaf_index,
  input  logic              [3:0] load_permit,
  input  logic              [3:0] launch,
  input  logic         [3:0][7:0] launch_context,
  input  logic        [3:0][14:0] launch_sequence,
  output logic              [3:0] rule_loaded,

  // VERDICT
  input  logic              [3:0] rule_release,
  output logic      [3:0][255:0] rule_vector,
  output logic         [3:0][7:0] rule_context,
  output logic        [3:0][14:0] rule_sequence,
  output logic         [3:0][7:0] rule_age,

  // SOFTWARE ACCESS
  input  logic                    table_request,
  input  logic                    table_write,
  input  logic              [7:0] table_address,
  input  logic            [255:0] table_wdata,
  output logic                    table_grant,
  output logic                    table_rdata_valid,
  output logic            [255:0] table_rdata
);

  // TURNS
  logic [1:0] turn_q;
  logic [3:0] request;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
    end else begin
      turn_q <= turn_q + 1'b1;
    end
  end

  // PORT REGISTERS
  // The SRAM inputs are registered, so a grant reaches the rule register two edges later.
  logic       feeder_grant;
  logic       ram_enable_q;
  logic       ram_write_q;
  logic [7:0] ram_address_q;
  logic [1:0] destination_q;
  logic       feeder_read_q;
  logic       feeder_data_q;
  logic [1:0] data_destination_q;
  logic       software_read_q;
  logic       software_data_q;

  assign feeder_grant = request[turn_q];
  assign table_grant = table_request & ~feeder_grant;

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      feeder_read_q <= 1'b0;
      feeder_data_q <= 1'b0;
      software_read_q <= 1'b0;
      software_data_q <= 1'b0;
    end else begin
      ram_enable_q <= feeder_grant | table_grant;
      feeder_read_q <= feeder_grant;
      feeder_data_q <= feeder_read_q;
      software_read_q <= table_grant & ~table_write;
      software_data_q <= software_read_q;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    ram_write_q <= table_grant & table_write;
    ram_address_q <= feeder_grant ? leaf_index[turn_q] : table_address;
    destination_q <= turn_q;
    data_destination_q <= destination_q;
  end

  logic [255:0] ram_rdata;

  sme_ram_256x256 u_rules (
    .clk      (clk[CONTROL_PHASE]),
    .test_mode(test_mode),
    .ce       (ram_enable_q),
    .we       (ram_write_q),
    .addr     (ram_address_q),
    .wdata    (table_wdata),
    .rdata    (ram_rdata)
  );

  assign table_rdata_valid = software_data_q;
  assign table_rdata = ram_rdata;

  // RULE REGISTERS
  for (genvar k = 0; k < 4; k++) begin : g_rule
    logic loading_q;
    logic loaded_q;
    logic launched_q;
    logic fill;

    assign fill = feeder_data_q & (data_destination_q == 2'(k));
    assign request[k] = leaf_valid[k] & load_permit[k] & ~loading_q & ~loaded_q & ~launched_q;

    // A loaded vector of a packet that has not started is dropped when the partition is paused,
    // so that the packet reads the table again after a quiet table write.
    always_ff @(posedge clk[k]) begin
      if (!rst_n) begin
        loading_q <= 1'b0;
        loaded_q <= 1'b0;
        launched_q <= 1'b0;
      end else begin
        if (feeder_grant && turn_q == 2'(k)) begin
          loading_q <= 1'b1;
        end else if (fill) begin
          loading_q <= 1'b0;
        end
        if (fill) begin
          loaded_q <= 1'b1;
        end else if (launch[k] || (loaded_q && !load_permit[k])) begin
          loaded_q <= 1'b0;
        end
        if (launch[k]) begin
          launched_q <= 1'b1;
        end else if (rule_release[k]) begin
          launched_q <= 1'b0;
        end
      end
    end

    assign rule_loaded[k] = loaded_q;

    sme_wide_reg #(
      .WIDTH(256)
    ) u_vector (
      .clk   (clk),
      .enable(fill),
      .d     (ram_rdata),
      .q     (rule_vector[k])
    );

    logic [7:0]  context_q;
    logic [14:0] sequence_q;
    logic [7:0]  age_q;

    always_ff @(posedge clk[k]) begin
      if (launch[k]) begin
        context_q <= launch_context[k];
        sequence_q <= launch_sequence[k];
      end
    end

    always_ff @(posedge clk[k]) begin
      if (launch[k]) begin
        age_q <= 8'd0;
      end else if (age_q != 8'hFF) begin
        age_q <= age_q + 1'b1;
      end
    end

    assign rule_context[k] = context_q;
    assign rule_sequence[k] = sequence_q;
    assign rule_age[k] = age_q;
  end

endmodule
