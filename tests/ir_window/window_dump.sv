`timescale 1ns / 1ps

module window_dump;

  string file;
  real   from_ns;
  real   to_ns;

  // The run ends with the window, because nothing after it is measured.
  initial begin
    if (!$value$plusargs("window_vcd=%s", file)) file = "window.vcd";
    if (!$value$plusargs("window_from_ns=%f", from_ns)) from_ns = 52.87;
    if (!$value$plusargs("window_to_ns=%f", to_ns)) to_ns = 552.87;
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, sme_tb.dut.u_part0);
    #(to_ns - from_ns);
    $dumpflush;
    $display("window dump: sme_tb.dut.u_part0 from %0.3f to %0.3f ns", from_ns, to_ns);
    $finish;
  end

endmodule

bind sme_tb window_dump u_window_dump ();
