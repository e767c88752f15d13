# PARTITION BALANCE
# The tree is built without the views' insertion delay, and the functional
# clock input of every column phase mux is then buffered until the column's
# register mean meets that of the partitions. The tree builder times a
# partition's clock pin by the latest register of its timing view, which lies
# behind a clock gate, and padded the column 85 ps past the partitions' mean.
set handle [open $PARTITION_SUMMARY]
set partition_summary [read $handle]
close $handle
regexp -line {^clock_SS_latency_mean_ps (\S+)$} $partition_summary -> partition_mean
regexp -line {^clock_FF_latency_mean_ps (\S+)$} $partition_summary -> partition_mean_fast

estimate_parasitics -placement
set pins [get_pins u_part*/core_clk]
set arrivals [lmap pin $pins { pin_arrival $pin SS }]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $partition_mean}]
set mux_inputs [get_pins -of_objects [get_cells -hierarchical *u_clock_mux.u_select] -filter "name == A1"]
puts [format "cts: partition pins at %s ps, partition registers at %.1f ps inside, column target %.1f ps" \
  [join [lmap value $arrivals { format %.1f $value }] {, }] $partition_mean $target]

set stages 0
puts [format "cts: %d phase muxes, column mean %.1f ps before balance" [llength $mux_inputs] [register_mean SS]]
set mean [register_mean SS]
while {$mean < $target - $BALANCE_STEP / 2 && $stages < $BALANCE_MAX_STAGES} {
  incr stages
  foreach pin $mux_inputs {
    set mux [get_full_name [$pin instance]]
    regsub -all {[^A-Za-z0-9]} $mux _ name
    insert_buffer -buffer_cell $BALANCE_BUFFER -load_pins [list $pin] \
      -buffer_name balance_${stages}_$name -net_name balance_${stages}_$name
  }
  estimate_parasitics -placement
  set mean [register_mean SS]
  puts [format "cts: %d balance stages, column mean %.1f ps" $stages $mean]
}
set arrivals_fast [lmap pin $pins { pin_arrival $pin FF }]
set target_fast [expr {[tcl::mathop::+ {*}$arrivals_fast] / [llength $arrivals_fast] + $partition_mean_fast}]
puts [format "cts: column mean %.1f ps at SS against %.1f ps, %.1f ps at FF against %.1f ps" \
  $mean $target [register_mean FF] $target_fast]
