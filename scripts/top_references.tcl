set mode $::env(MODE)
set out $::env(OUT)

# DESIGN
# The top alone with the partition's timing view, as in its own run
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design sme_slice
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sme_slice/$mode.sdc

# REFERENCE REGISTERS
set clocks [dict get {func {core_clk fabric_clk} shift {shift_clk0 shift_clk1 shift_clk2 shift_clk3}} $mode]
set handle [open $out w]
foreach clock $clocks {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    puts "Error: no reference register for $clock"
    exit 1
  }
  set pin [get_full_name [lindex $reference $at+1]]
  if {[string match u_part* $pin]} {
    puts "Error: the reference register of $clock is inside a partition ($pin)"
    exit 1
  }
  puts $handle [list set ::top_reference($clock) [string map {[ \\[ ] \\]} $pin]]
  puts "reference $clock $pin"
}
close $handle
