set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/$level/config.tcl

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# TIMING VIEWS AT SS
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# HOOKS AND CHECKPOINTS
proc flow_hook {stage} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
    pnr_hook $stage
  }
}

proc load_design {stage} {
  global build_dir platform_dir level
  read_db $build_dir/$stage.odb
  read_sdc constraints/$level/func.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
}

proc save_stage {stage {def 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  if {$def} {
    write_def $build_dir/$stage.def
  }
}
