// Configuration node of one partition: decodes its window and serves one access at a time.
module sme_cfg_node #(
  parameter int N_GROUPS      = 4,
  parameter int CONTROL_PHASE = 0
) (
  input  logic [3:0]                clk,
  input  logic                      rst_n,

  // REQUEST FROM THE WEST
  input  logic                      west_req,
  input  logic [3:0]                west_sel,
  input  logic                      west_write,
  input  logic [13:0]               west_addr,
  input  logic [31:0]               west_wdata,

  // REQUEST TO THE EAST
  output logic                      east_req,
  output logic [2:0]                east_sel,
  output logic                      east_write,
  output logic [13:0]               east_addr,
  output logic [31:0]               east_wdata,

  // SHARED FIELDS
  output logic                      busy,
  output logic [7:0]                class_entry,
  output logic [5:0]                entry,
  output logic [2:0]                word,
  output logic [31:0]               wdata,

  // CLASS TABLE
  output logic                      class_write,
  input  logic [5:0]                class_rdata,

  // GROUPS
  output logic [N_GROUPS-1:0]       mask_read,
  output logic [N_GROUPS-1:0]       mask_write,
  output logic [N_GROUPS-1:0]       flow_read,
  output logic [N_GROUPS-1:0]       flow_write,
  output logic [N_GROUPS-1:0][2:0]  vector_write,
  output logic [N_GROUPS-1:0][4:0]  read_select,
  output logic                      read_sample,
  input  logic [N_GROUPS-1:0][31:0] group_rdata,

  // RESPONSE
  output logic                      rsp_ack,
  output logic [31:0]               rsp_rdata
);

  logic        req_edge;
  logic        sel_edge;
  logic [2:0]  sel_east_edge;
  logic        write_edge;
  logic [13:0] addr_edge;
  logic [31:0] wdata_edge;
  logic        take;
  logic        step1;
  logic        step2;
  logic        step3;
  logic        step4;
  logic        write_q;
  logic [13:0] addr_q;
  logic [13:0] addr_d;
  logic [31:0] wdata_q;
  logic [31:0] wdata_d;
  logic [31:0] read_word;
  logic [31:0] rsp_rdata_d;
  logic [5:0]  class_word_q;
  logic        class_hit;
  logic        mask_hit;
  logic        flow_hit;
  logic [2:0]  vector_hit;
  logic [N_GROUPS-1:0] group_hit;

  // WEST EDGE REGISTERS
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      req_edge <= 1'b0;
    end else begin
      req_edge <= west_req;
    end
  end

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    sel_edge      <= west_sel[0];
    sel_east_edge <= west_sel[3:1];
    write_edge    <= west_write;
  end

  sme_phase_reg #(
    .WIDTH(46)
  ) u_edge_reg (
    .clk(clk),
    .d  ({west_wdata, west_addr}),
    .q  ({wdata_edge, addr_edge})
  );

  // The request goes on east from the edge registers, one hop per cycle.
  assign east_req = req_edge;
  assign east_sel = sel_east_edge;
  assign east_write = write_edge;
  assign east_addr = addr_edge;
  assign east_wdata = wdata_edge;

  // HELD REQUEST
  // The fields are held apart from the edge registers, so that the select
  // and the hold mux stay out of the port's input budget.
  assign take = req_edge & sel_edge;
  assign addr_d = take ? addr_edge : addr_q;
  assign wdata_d = take ? wdata_edge : wdata_q;

  sme_phase_reg #(
    .WIDTH(46)
  ) u_request_reg (
    .clk(clk),
    .d  ({wdata_d, addr_d}),
    .q  ({wdata_q, addr_q})
  );

  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (take) begin
      write_q <= write_edge;
    end
  end

  // ACCESS STEPS
  // Step 1 issues the SRAM read and step 3 writes the merged word. Each group
  // registers its read word at the end of step 3, beside its own data, and
  // step 4 merges them, so every access is acknowledged six cycles after its
  // request.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    if (!rst_n) begin
      step1   <= 1'b0;
      step2   <= 1'b0;
      step3   <= 1'b0;
      step4   <= 1'b0;
      rsp_ack <= 1'b0;
    end else begin
      step1   <= take;
      step2   <= step1;
      step3   <= step2;
      step4   <= step3;
      rsp_ack <= step4;
    end
  end

  // The partition's constraints give the group read selects two cycles to
  // the read word, which holds only while the held request stays as it is.
  held_request: assert property (@(posedge clk[CONTROL_PHASE]) disable iff (!rst_n)
    ((step2 && $past(step1) && $past(take, 2)) || (step3 && $past(step2) && $past(step1, 2) && $past(take, 3)))
      |-> ($stable(addr_q) && $stable(write_q)));

  assign busy = step1 | step2 | step3;
  assign class_entry = addr_q[7:0];
  assign entry = addr_q[8:3];
  assign word = addr_q[2:0];
  assign wdata = wdata_q;

  // WINDOW DECODE
  assign class_hit = addr_q[13:8] == 6'd0;
  assign mask_hit = addr_q[10:9] == 2'd0;
  assign flow_hit = addr_q[10:9] == 2'd1;

  for (genvar v = 0; v < 3; v++) begin : g_vector
    assign vector_hit[v] = (addr_q[10:9] == 2'd2) & (addr_q[8:5] == 4'd0) & (addr_q[4:3] == 2'(v));
  end

  for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
    assign group_hit[g] = addr_q[13:11] == 3'(g + 1);
    assign mask_read[g] = step1 & group_hit[g] & mask_hit;
    assign flow_read[g] = step1 & group_hit[g] & flow_hit;
    assign mask_write[g] = step3 & write_q & group_hit[g] & mask_hit;
    assign flow_write[g] = step3 & write_q & group_hit[g] & flow_hit;
    assign vector_write[g] = {3{step3 & write_q & group_hit[g]}} & vector_hit;
    assign read_select[g] = {5{~write_q & group_hit[g]}} & {vector_hit, flow_hit, mask_hit};
  end

  assign class_write = step3 & write_q & class_hit;
  assign read_sample = step3 & ~write_q;

  // RESPONSE
  // The response is OR'ed with the partitions further east, so its data is
  // held at zero outside the acknowledge cycle.
  always_ff @(posedge clk[CONTROL_PHASE]) begin
    class_word_q <= {6{read_sample & class_hit}} & class_rdata;
  end

  always_comb begin
    read_word = {26'd0, class_word_q};
    for (int g = 0; g < N_GROUPS; g++) begin
      read_word = read_word | group_rdata[g];
    end
  end

  assign rsp_rdata_d = {32{rst_n & step4 & ~write_q}} & read_word;

  sme_phase_reg #(
    .WIDTH(32)
  ) u_rsp_reg (
    .clk(clk),
    .d  (rsp_rdata_d),
    .q  (rsp_rdata)
  );

endmodule
