set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Pin pairs {west east}
proc slotted {west east slots width} {
  set pairs {}
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set slot 0} {$slot < $slots} {incr slot} {
      set west_pin "$west\[[expr {$slot * $width + $bit}]\]"
      set east_pin [expr {$slot == 0 ? "" : "$east\[[expr {($slot - 1) * $width + $bit}]\]"}]
      lappend pairs [list $west_pin $east_pin]
    }
  }
  return $pairs
}

proc straight {west east width} {
  set pairs {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pairs [list "$west\[$bit\]" "$east\[$bit\]"]
  }
  return $pairs
}

# WEST AND EAST EDGES, SOUTH TO NORTH
# Slot s of a west bus leaves on the east edge as slot s - 1 at the same
# height, so that each feedthrough is a straight wire. Interleaving the slots
# bit by bit keeps the shift by one slot to one pin pitch.
set hits [concat [slotted hit_west_valid hit_east_valid 4 1] [slotted hit_west_vec hit_east_vec 4 256]]
set half [expr {[llength $hits] / 2}]
set middle [concat \
  [list {rst_west_n rst_east_n} {done_west done_east}] \
  [slotted pause_west pause_east 4 1] \
  [slotted feed_west_valid feed_east_valid 4 1] \
  [slotted feed_west_first feed_east_first 4 1] \
  [slotted feed_west_last feed_east_last 4 1] \
  [slotted feed_west_lane1 feed_east_lane1 4 1] \
  [slotted feed_west_data feed_east_data 4 16] \
  [slotted feed_west_flow feed_east_flow 4 6] \
  [list {cfg_west_req cfg_east_req} {cfg_west_write cfg_east_write}] \
  [straight cfg_west_addr cfg_east_addr 14] \
  [straight cfg_west_wdata cfg_east_wdata 32] \
  [slotted cfg_west_sel cfg_east_sel 4 1] \
  [list {rsp_west_ack rsp_east_ack}] \
  [straight rsp_west_rdata rsp_east_rdata 32]]
set edge [concat [lrange $hits 0 $half-1] $middle [lrange $hits $half end]]

# M4 tracks lie at 0.012 + 0.048 n from the die origin.
set track 0.048
set first_track [expr {int(ceil(($core_ly + 1.0 - 0.012) / $track))}]
set last_track [expr {int(floor(($core_uy - 1.0 - 0.012) / $track))}]
set step [expr {($last_track - $first_track) / [llength $edge]}]
if {$step < 3} {
  error "pins: [llength $edge] edge pins need [expr {3 * [llength $edge]}] M4 tracks, the edge has [expr {$last_track - $first_track}]"
}
set placed 0
set index 0
foreach pair $edge {
  set y [expr {0.012 + ($first_track + $index * $step) * $track}]
  lassign $pair west east
  place_pin -pin_name $west -layer $PIN_LAYER_H -location [list 0 $y] -force_to_die_boundary
  incr placed
  if {$east ne ""} {
    place_pin -pin_name $east -layer $PIN_LAYER_H -location [list $die_width $y] -force_to_die_boundary
    incr placed
  }
  incr index
}

# SOUTH EDGE, CLOCKS IN THE MIDDLE
set middle_x [expr {$die_width / 2}]
set clocks {core_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set south_west {}
set south_east {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_west "scan_in\[$chain\]"
  lappend south_east "scan_out\[$chain\]"
}
lappend south_west scan_en
lappend south_east test_mode

set clock_pitch 0.768
set scan_pitch 0.384
set x [expr {$middle_x - $clock_pitch * ([llength $clocks] - 1) / 2}]
foreach pin $clocks {
  place_pin -pin_name $pin -layer $PIN_LAYER_V -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $clock_pitch}]
  incr placed
}
set x [expr {$middle_x - $clock_pitch * [llength $clocks]}]
foreach pin [lreverse $south_west] {
  place_pin -pin_name $pin -layer $PIN_LAYER_V -location [list $x 0] -force_to_die_boundary
  set x [expr {$x - $scan_pitch}]
  incr placed
}
set x [expr {$middle_x + $clock_pitch * [llength $clocks]}]
foreach pin $south_east {
  place_pin -pin_name $pin -layer $PIN_LAYER_V -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $scan_pitch}]
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports placed"
}
puts "pins: $placed placed, edge pitch [format %.3f [expr {$step * $track}]] um"
