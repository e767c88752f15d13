# ROUTING
set MIN_CLOCK_LAYER M4
set ROUTE_ADJUSTMENT 0.25
set ROUTE_SETUP_FLOOR -65          ;# ps; the two halves of the scan port budget already fill the period
set ROUTE_HOLD_FLOOR -10
# The ECO rebalances the shift trunks on routed wires, so shift hold is not
# yet judged at global route.
set ROUTE_HOLD_SCENES {SS FF}

# ECO
set ECO_SETUP_MARGIN 12              ;# the ECO's routing took 4.5 to 6.4 ps from repaired paths, and sign-off reads 1.5 ps worse
set ECO_HOLD_MARGIN 5
set PORT_BUFFER_CELL BUFx6f_ASAP7_75t_SL
set PORT_BUFFER_SKIP {core_clk fabric_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# FILL
set FILL_CELLS {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$flavour
  }
}
