bench-gatesim-01: table reads of words the bench never wrote
=============================================================

The gate-level simulation of the synthesized ``sme_slice`` netlist runs the ten
bench runs from three random starts and from all ones, with the SRAM contents
filled as well. Two runs failed from every start::

    fail synth/test=config: fails from seed1, seed2, seed3, ones:
        BENCH FAIL 8076000000 ps: read 045d4 returned 1a950a14, expected 00000000
    fail synth/test=fabric_reset: fails from seed1, seed2, seed3, ones:
        BENCH FAIL 4550000000 ps: read 045d4 returned 1a950a14, expected 00000000
        BENCH FAIL 4921000000 ps: read 04014 returned 1a950a14, expected 00000000

Cause
-----

Address 0x045D4 is word 5 of rule vector 46 and 0x04014 is word 5 of rule
vector 0. The bench writes only the rule-vector words that hold rule bits of
an active matcher word, and the active words of the test setup never include
word 5. The configuration run read back word ``i % 8`` of each leaf's vector,
and the fabric reset run word ``(at + i) % 8``, so both compared an unwritten
word with the zero of the model. The interface note leaves table contents
undefined after power-up. On the RTL the SRAM models start at zero, which hid
the fault. The slice itself was right.

Fix
---

- The model records every table word that the bench has written, and the
  bench fails when it compares a table word that the model does not hold as
  written. Registers are always defined.
- The two runs read back only written rule-vector words.
- The free mask class that the configuration run writes now avoids the classes
  of every partition, not only of partition 0, so that no mask of a class in
  use gets a random low bit beside an unwritten neighbour word.

The new check was seen to fail on the old read-back addresses, on the RTL::

    BENCH FAIL 8076000000 ps: the bench checks 045d4, which it never wrote and whose contents are undefined
    BENCH FAIL 4921000000 ps: the bench checks 04014, which it never wrote and whose contents are undefined

Results
-------

======================================= ============== ==============
Check                                   Before         After
======================================= ============== ==============
gatesim, synthesized netlist            8 of 10 runs   10 of 10 runs
bench on the RTL (10 runs)              pass           pass, 35.4 s
bench on the RTL, random memory start   not run        10 of 10 runs
======================================= ============== ==============

The RTL runs with a random start used ``+verilator+rand+reset+2``, which
fills the SRAM models too. The final-netlist half of gatesim was not run,
because no final layout exists yet.
