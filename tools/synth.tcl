set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# Cell libraries first, because the first file sets the time unit, then the SRAMs.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
foreach module $::env(SYNTH_BLACKBOX) { read_rtl -blackbox $module }
foreach param $::env(SYNTH_PARAMS) { read_rtl -parameter $param }
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
set ::sdc_stage synthesis
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
# The stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist -noattr $out_dir/1_synth.v

# REPORTS
report_results > $out_dir/1_synth.results.rpt
report_cell_usage -flat > $out_dir/1_synth.cells.rpt
report_checks -path_count 20 -format full > $out_dir/1_synth.timing.rpt
