fourstate-01: control outputs after reset from an unknown state
===============================================================

``make fourstate`` runs the RTL of ``sme_slice`` in four states, with the
tables and registers unknown at the start and the data inputs (stream data,
AHB address and write data) unknown throughout. The clocks run for five core
cycles before both resets are asserted together. Each reset is held until both
clocks have seen its minimum number of rising edges (core reset 16 core and 6
fabric cycles, fabric reset 10 core and 6 fabric cycles). From the release on,
``s_axis_tready``, ``verdict_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are
sampled at every falling edge of both clocks for 200 core cycles, and one AHB
read of ``ID`` follows.

======================================== ======= ===============================
Resets (core / fabric edges)             Result  Lines
======================================== ======= ===============================
both at minimum length                   PASS    382 samples known, ID 534d0104
core reset left out                      FAIL    tready x, verdict_valid x from
                                                 the first sample, 378 of 378
core reset 2 / 1 edges                   PASS    378 samples known
core reset 8 / 4 edges                   PASS    378 samples known
fabric reset left out                    PASS    382 samples known
fabric reset 1 / 1 edges                 PASS    382 samples known
======================================== ======= ===============================

The failing run::

    make fourstate FOURSTATE_ARGS="+core_reset_core=0 +core_reset_fabric=0"
    fourstate: at 9600 ps (core edge) tready x verdict_valid x hreadyout 1 hresp 0
    ERROR: tests/fourstate/fourstate_tb.sv:204: fourstate: 378 of 378 samples or reads failed

Each run takes about 4 s.

The check only finds a reset that is missing. A short core reset still leaves
every control output known, because the synchroniser stretches even a one-edge
pulse. The fabric half leaves its unknown state under the core reset alone,
because each half returns to idle while it sees the other domain's reset. The
minimum lengths are set by the pipelines and handshakes that a reset must
clear, which the slice testbench checks, not by the unknown values.
