# CLOCK TREE
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_SL
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CTS_MAX_SKEW 0                    ;# no skew on purpose, so that repair keeps the balance with the partitions
set HOLD_MARGIN 5
set SRAM_GATE_CELL ICGx4_ASAP7_75t_R
set HOLD_BUFFER_PERCENT 40            ;# min input delays of 0 against the derated reference pin need padding at every input
set CTS_KEEP_INSERTION 0             ;# the column is balanced to the partitions by hand
set PARTITION_SUMMARY build/sme_partition/8_final.summary.rpt
set BALANCE_BUFFER BUFx4_ASAP7_75t_L
set BALANCE_STEP 24                ;# ps of one balance buffer at SS
set BALANCE_MAX_STAGES 12
set SHIFT_BALANCE_MAX_STAGES 20
set SHIFT_TRUNK_BUFFER BUFx12f_ASAP7_75t_SL
set SHIFT_TRUNK_Y 6.0                 ;# um, inside the south channel
set SHIFT_TRUNK_ROOT_X 30.0
set SHIFT_PAD_X 72.0                  ;# um, start of the column's shift padding in the south channel
set SRAM_CLOCK_ADVANCE 2               ;# tree levels an SRAM gate may move up
