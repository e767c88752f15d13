route-03: the top routes, and the partition's port paths lose less to hold repair
=================================================================================

Both levels were rebuilt from the floorplan at commit 0e238f4 and went
through to GDS and views.

The top
-------

route-02 stopped at the top's global-route gate at -291.9 ps::

    Startpoint: scan_in[6] (input port clocked by core_clk)
    Endpoint: u_ahb.state_q[2]$_DFFE_PP_ (clocked by fabric_clk)
     320.00  913.41 ^ input external delay
      0.47  913.88 ^ u_ahb.state_q[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
     640.00  640.00   max_delay
    -291.95   slack (VIOLATED)

Chain 6 began on a ``fabric_clk`` flop, so its scan input fell under the
crossing bound between the clocks, which ignores clock latency while the
input delay counts from the mean core arrival (593 ps). The stitch now moves
the nearest ``core_clk`` flop of a chain to each of its ends (89
``fabric_clk`` flops, none at an end). The next paths, the top's scan inputs
into the partitions' scan pins (-48 ps), had two budgets of 320 ps in one
period. The top's scan ports now take 160 ps in functional mode.

The partition
-------------

The partition's worst paths were port paths with up to 90 ps of hold
buffers. Hold at a port counts the reference register's clock early at
capture and late at launch, so an input with a minimum delay of 0 needs some
46 ps of path at FF, and repair bought it with buffers that setup could not
spare. The inputs now carry a minimum of 15 ps, from the clock-to-output of
the register that every edge signal leaves (see the specification, section
Port budgets of the partition), and hold repair keeps 6 ps of margin in
place of 10.

Results
-------

============================ ============== ==============
Figure (flow's final stage)  route-02       route-03
============================ ============== ==============
partition setup WNS, SS      -41.6 ps       -28.6 ps
partition setup TNS, SS      -10,854 ps     -4,028 ps
partition hold WNS, FF       -5.8 ps        +1.0 ps
partition cells              52,954         54,574
top                          stopped at     routed, 0 router
                             global route   violations
top setup WNS, SS            -291.9 ps      +1.7 ps
top hold WNS, FF             +5.4 ps        +7.8 ps
top cells                    38,932         37,950
============================ ============== ==============

The partition's remaining misses are port paths: the response OR from the
east inputs to the west outputs (-28.6 ps), the hit feedthroughs (-22.7 ps,
471 ends) and a few west inputs. Each loses the 46 ps of the reference
register's derate, which the same path does not lose at the top.

Also changed: in shift mode the functional ports are timed with 500 ps
against ``shift_clk0`` in place of 2 ns, which missed by 1.0 ns wherever a
port met a phase 1 flop or a phase 3 flop met a port. Neither level's shift
mode has been timed by the sign-off since.
