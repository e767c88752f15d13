# ROUTING
set MIN_CLOCK_LAYER M4
set ROUTE_ADJUSTMENT 0.25
set ROUTE_SETUP_FLOOR -70          ;# ps; the feedthrough ports lose some 50 ps to the derated reference pin
set ROUTE_HOLD_FLOOR -10

# ECO
set ECO_SETUP_MARGIN 4               ;# sign-off read setup 3.7 ps worse than the flow on the same layout
set ECO_HOLD_MARGIN 10                ;# sign-off read hold 4 to 8 ps worse than the flow at the ports
set PORT_BUFFER_CELL BUFx6f_ASAP7_75t_SL
set PORT_BUFFER_SKIP {core_clk fabric_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# FILL
set FILL_CELLS {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$flavour
  }
}
