check-flow-01: the flow check on the placed levels
==================================================

``make check-flow`` reads each level's placed DEF and holds it to the CI
rules: legal placement, every macro placed inside the die and clear of the
others, every supply pin on a supply net, and no negative slack of the
placement stage that ``signoff/pending`` does not list.

Its first run failed on both levels, which also showed that the check can
fail::

    FAIL supply        84740 supply pins, 32 not on a supply net scan_out_buffer_0/VDD ...
    FAIL setup-slack   setup_wns_ps -9.9, and signoff/pending has no row flow-setup-sme_partition
    FAIL hold-slack    hold_wns_ps -11.4, and signoff/pending has no row flow-hold-sme_partition

The scan stitch creates one output buffer per chain after the grid was
connected, and those 16 buffers (8 at the top) had no supply. The placement
stage now runs ``global_connect`` after the stitch. The placed slack of both
levels is within the stage's target of -32 ps and now stands in the pending
list until the clock tree and routing stages exist. After the fix:

============== ========= ====== ======== ===========
Level          placement macros supply   slack
============== ========= ====== ======== ===========
sme_partition  clean     12 ok  all on   listed
sme_slice      clean     10 ok  all on   listed
============== ========= ====== ======== ===========
