bench-coverage-01: line and branch coverage of sme_slice
========================================================

The coverage check ran the ten bench runs on the RTL after the changes of
bench-mutants-02. No exclusion is configured.

=========== ================== =========
Measure     Covered            Bar
=========== ================== =========
lines       667 of 673, 99.1 % 90 %
branches    349 of 354, 98.6 % 90 %
=========== ================== =========

The branches that no run reached::

    rtl/sme_ahb.sv:99          sme_ahb        elsif  if (!core_ready_seen) begin
    rtl/sme_ahb.sv:101         sme_ahb        else   end else if (settled) begin
    rtl/sme_ahb.sv:115         sme_ahb        case   default: begin
    rtl/sme_core_regs.sv:203   sme_core_regs  elsif  if (!fabric_ready_seen) begin
    rtl/sme_core_regs.sv:205   sme_core_regs  else   end else if (rule_access_q ? table_grant : node_grant) begin

- The LAUNCH state of the AHB slave is always left in its first cycle, so the
  core reset and the wait in that state are not reached.
- The default arm of the AHB state machine takes the two unused state codes,
  which no input leads to after a fabric reset.
- The write-back of a top-table word was never interrupted by a fabric reset,
  nor did it wait for the table port.

Both bars are met without exclusions, so we have added none.
