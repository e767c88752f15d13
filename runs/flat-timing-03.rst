flat-timing-03: port arrivals of each partition copy
====================================================

``make flat-timing FLAT_MODES=func FLAT_CORNERS="SS"`` and then ``FF``, on
the layouts that the flow of commit f4a0097 builds (the route-04 flow,
rebuilt on this machine), with a new section of the flat timing script that
writes ``port_budgets.rpt``. For each copy and port group it gives the
latest arrival at an input pin, or the time an output pin must hold, against
the copy's own mean register latency, which is how the partition's budgets
count. Parasitics are the flow's own extraction.

Results
-------

================ ========= ========= ========= ========= ==========
SS, ps           u_part0   u_part1   u_part2   u_part3   old budget
================ ========= ========= ========= ========= ==========
feed_west        467.9     437.0     440.5     451.6     465
pause_west       237.0     305.3     370.8     451.4     465
cfg_west         324.8     379.5     400.0     478.2     465
rst_west_n       210.1     497.5     500.4     510.3     465
================ ========= ========= ========= ========= ==========

========== ======================= ======================= ==========
Copy       paths in, setup / hold  paths out, setup / hold
           SS          FF          SS          FF
========== =========== =========== =========== ===========
u_part0    66.6 / 74.2 298.4 / 17.9 30.2 / 68.0 289.7 / 37.6
u_part1    30.2 / 79.7 302.5 / 17.3 34.3 / 85.5 282.8 / 47.3
u_part2    34.3 / 77.6 303.6 / 15.7 20.6 / 103.2 295.2 / 62.1
u_part3    20.6 / 88.2 302.1 / 19.2 12.2 / 81.0 241.3 / 38.1
========== =========== =========== =========== ===========

Flat setup is -23.7 ps at SS, inside each copy on the response read
(``word_select_q`` to ``u_rsp_reg``), and flat hold passes (18.1 ps at SS,
7.4 ps at FF). Every path across a copy's edge keeps at least 12.2 ps of
setup and 15.7 ps of hold.

What follows
------------

- The partition's own run fails the same port paths by up to 28.6 ps, while
  flat timing passes them by at least 12 ps. The difference is the derate on
  the partition's reference register, which the specification now leaves
  inside the budgets (section "Port budgets of the partition").
- The output figures of ``port_budgets.rpt`` take the worst slack through a
  driver pin inside the copy, which for a feedthrough belongs to a path that
  ends two copies further on. They are not used, and the west output budgets
  stay derived from the feedthrough time.
- The response read now has a register in each group (RTL change of commit
  11ec3a6), and the multicycle path from the held request's selects.
