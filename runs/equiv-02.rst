equiv-02: equivalence in two proofs, both levels proved
=======================================================

After equiv-01 left every job undecided, the proof was split where the
netlist changes most. Synthesis now writes its inner stages, which guide the
checker from the RTL to the synthesized netlist, and the layout's netlist is
then proved against the synthesized one, with the scan outputs taken off both
sides. Both jobs hold ``scan_en`` and ``test_mode`` at 0 and start from the
levels' resets. Each level has several clocks behind its phase muxes, which
the checker reports as a control hazard unless ``control_rule: off`` is
given; glitches on clocks and resets are then not judged.

=============== =========================== ============ ================================
Level           Proof                       Verdict      Netlist
=============== =========================== ============ ================================
sme_partition   RTL and synthesis, hints    EQUIVALENT   1_synth.v
sme_partition   synthesis and layout        EQUIVALENT   4_place
sme_slice       RTL and synthesis, hints    EQUIVALENT   1_synth.v, partitions as boxes
sme_slice       synthesis and layout        EQUIVALENT   4_place
=============== =========================== ============ ================================

``make equiv`` took 12 s for the partition and 11 s for the top. The
checker's own words, for the partition's second proof::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0, test_mode=0; the run starts from a reset

To see the check fail, a copy of the partition's layout netlist had every
``NAND2x1`` of one flavour replaced by an ``AND2x2``. The second proof gave
``Verdict: NOT-EQUIVALENT (exit 1)``.

Not checked: shift mode (the scan simulation covers the chains) and clock
glitches (``control_rule: off``).
