set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PHYSICAL-ONLY CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# NETLIST
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST)"
