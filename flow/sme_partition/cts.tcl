# CLOCK TREE
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_SL
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CTS_MAX_SKEW 30
set HOLD_MARGIN 6                  ;# flat timing reads hold inside a block 4 to 6 ps worse
set SRAM_GATE_CELL ICGx4_ASAP7_75t_R
set HOLD_BUFFER_PERCENT 40            ;# min input delays of 0 against the derated reference pin need padding at every input
set CTS_KEEP_INSERTION 1
set SRAM_CLOCK_ADVANCE 0
