# TIMING CORNERS
# From the clock tree on, every stage times setup at SS and hold at FF in one
# session. common.tcl is then given no libraries, since corners must be named
# before the first one is read.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# MODES
# Repair times both modes at both corners, so that hold in shift mode is
# repaired as well. Each mode's constraints are read once its scenes exist and
# the parasitics are in, since the port budgets take their reference register
# from the arrivals at that moment, as sign-off does.
proc load_modes {{spef ""}} {
  global level
  set_mode func
  read_sdc constraints/$level/func.sdc
  set_mode shift
  foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty $::env(LIBS_$corner)
  }
  if {$spef ne ""} {
    read_spef $spef
  }
  read_sdc constraints/$level/shift.sdc
  set_mode func
  set ::shift_scenes 1
}
