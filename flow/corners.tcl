# TIMING CORNERS
# common.tcl is given no libraries in these stages, because the corners must
# be defined before the first library is read.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# MODES
# Read each mode's constraints only after its scenes exist and the parasitics
# are in, because the port budgets take their reference register from the
# arrivals at that moment, as sign-off does.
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
