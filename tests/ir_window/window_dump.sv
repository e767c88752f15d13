`timescale 1ns / 1ps

module window_dump;

  string file;
  string level;
  real   from_ns;
  real   to_ns;

  // The run ends with the window, because nothing after it is measured.
  initial begin
    if (!$value$plusargs("window_vcd=%s", file)) file = "window.vcd";
    if (!$value$plusargs("window_level=%s", level)) level = "sme_partition";
    if (!$value$plusargs("window_from_ns=%f", from_ns)) from_ns = 52.87;
    if (!$value$plusargs("window_to_ns=%f", to_ns)) to_ns = 552.87;
    #(from_ns);
    $dumpfile(file);

    // Two levels of the slice hold its nets and the pins of its own cells.
    // The partitions' cells stay out, because the partitions draw the power
    // of their own window runs.
    if (level == "sme_slice") begin
      $dumpvars(2, sme_tb.dut);
    end else begin
      $dumpvars(0, sme_tb.dut.u_part0);
    end
    #(to_ns - from_ns);
    $dumpflush;
    $display("window dump: %s from %0.3f to %0.3f ns", level == "sme_slice" ? "sme_tb.dut" : "sme_tb.dut.u_part0",
             from_ns, to_ns);
    $finish;
  end

endmodule

bind sme_tb window_dump u_window_dump ();
