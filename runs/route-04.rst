route-04: buffered ports, slew repair on the scan enable, and shift clock trunks at the top
===========================================================================================

Both levels were rebuilt at commits 1182503 (partition) and fd0f8a1 (top),
and the partition was signed off whole on that layout (runs/signoff-01).

Ports
-----

The partition's first whole run had failed port_buffers on one output
(``rsp_west_ack``), which the ECO did not look at, since it buffered inputs
only. The ECO now buffers every input and output that meets logic or a
partition pin straight from the pin. A BUFx4 RVT at the pin cost the
response acknowledge 24 ps more (-52.3 ps), so the port buffers are BUFx6f
SLVT, placed at the pin and kept out of repair, which had taken buffers off
before. The top had 145 such ports, most of them scan outputs driven by a
partition pin.

Shift clocks at the top
-----------------------

The first flat run (runs/flat-timing-01) missed hold in shift mode by
643 ps. The functional constraints leave the shift clocks as plain nets, so
repair had strung BUFx2 and BUFx3 cells along the south channel::

    shift_clk0 -> rebuffer1711 (x 42) -> ... -> rebuffer1717 (x 493) -> u_part3/shift_clk0

and partition 3's shift clock reached its mux 780 ps after the column's. Each
shift clock now has a trunk of BUFx12f SLVT cells in the south channel, one
under each partition's pin, and every sink gets delay buffers until it lags
the functional clock at the same place by as much as the latest sink
(``flow/sme_slice/shift_balance.tcl``)::

    cts: shift_clk0, 5 sinks, 31 balance buffers, lag behind the functional clock 78.5 to 88.8 ps at SS, 16.8 to 77.0 ps at FF
    cts: shift_clk3, 6 sinks, 48 balance buffers, lag behind the functional clock 86.6 to 102.3 ps at SS, 18.1 to 78.4 ps at FF

A first try left the column's muxes unbalanced, because the probe clock was
not propagated, and a second one lost every balance buffer to repair, which
times nothing on these nets. At FF the column's padding, a chain of LVT
buffers, runs some 60 ps ahead of the trunks, which are mostly wire.

Results
-------

============================ ============== ==============
Figure (flow's final stage)  route-03       route-04
============================ ============== ==============
partition setup WNS, SS      -28.6 ps       -28.6 ps
partition hold WNS, FF       +1.0 ps        +1.0 ps
top setup WNS, SS            +1.7 ps        -3.3 ps
top hold WNS, FF             +7.8 ps        +6.0 ps
flat shift hold WNS, SS      -642.6 ps      -75.3 ps
flat shift hold WNS, FF      -294.1 ps      -35.7 ps
============================ ============== ==============

The top's -3.3 ps is the ingress skid buffer behind the new port buffer of
``s_axis_tvalid``. The flat figures are from runs/flat-timing-02.

The partition's sign-off then found the scan enable's slew at 0.51 ns on
137 SE pins. Setup repair had rebuffered those nets, and the flow's slew
repair never saw them, since scan_en is held by case analysis. The ECO now
lifts the case analysis while it repairs slew (commit ac05fd1). A trial
build of the partition showed no SE pin over the limit by the flow's own
estimate, at the same setup and hold. That layout has not been signed off.
