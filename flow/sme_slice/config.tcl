# SYNTHESIS AND REPAIR
set DONT_USE_CELLS {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*}

# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set MACRO_ROWS_HALO {2.16 1.08}
set MACRO_EDGE_SETBACK 3.024     ;# room on M4 between the edge pins and the SRAMs
set MACRO_GAP 2.16
set PIN_LAYER_H M4
set PIN_LAYER_V M5

# ROUTING LAYERS
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# PLACEMENT AND SCAN
set SCAN_CHAINS_PER_PHASE 2
set SCAN_BAND 5.4                  ;# height of one snaking band of a chain
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_R
set PLACE_DENSITY 0.68
set EAST_TIE_GROUP 64               ;# tied east pins of the last partition per shared net
