// Check that a configuration node's held request stays unchanged through an access.
module sme_cfg_hold_check (
  input logic        clk,
  input logic        rst_n,
  input logic        step2,
  input logic        step3,
  input logic [13:0] addr_q,
  input logic        write_q
);

  // The partition's constraints give the group read selects two cycles to
  // the read word, which holds only while this does.
  logic [13:0] addr_prev;
  logic        write_prev;

  always_ff @(posedge clk) begin
    if (rst_n && (step2 || step3) && (addr_q != addr_prev || write_q != write_prev)) begin
      $error("cfg node %m: held request changed in access step %0d", step2 ? 2 : 3);
    end
    addr_prev <= addr_q;
    write_prev <= write_q;
  end

endmodule

bind sme_cfg_node sme_cfg_hold_check u_hold_check (
  .clk    (clk[CONTROL_PHASE]),
  .rst_n  (rst_n),
  .step2  (step2),
  .step3  (step3),
  .addr_q (addr_q),
  .write_q(write_q)
);
