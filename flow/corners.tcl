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
