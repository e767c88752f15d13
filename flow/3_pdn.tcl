source flow/common.tcl
load_design 2_floorplan

# GRID
source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_hook pdn
save_stage 3_pdn
