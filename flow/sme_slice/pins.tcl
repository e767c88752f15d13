set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_lx core_ly core_ux core_uy

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

proc place_row {pins layer start pitch side} {
  set coordinate $start
  foreach pin $pins {
    if {$side eq "west"} {
      place_pin -pin_name $pin -layer $layer -location [list 0 $coordinate] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $coordinate 0] -force_to_die_boundary
    }
    set coordinate [expr {$coordinate + $pitch}]
  }
  return $coordinate
}

# WEST EDGE
set stream [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tkeep 8] [bus s_axis_tuser 8] \
  [bus s_axis_tdata 64] verdict_valid verdict_ready [bus verdict_data 32]]
place_row $stream $PIN_LAYER_H [expr {$core_ly + 2.004}] 0.240 west

# SOUTH EDGE UNDER THE COLUMN
set corner_pins {core_clk fabric_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3 core_rst_n fabric_rst_n test_mode scan_en}
set x [place_row $corner_pins $PIN_LAYER_V [expr {$core_lx + 2.028}] 0.768 south]
set ahb [concat ahb_hsel [bus ahb_haddr 19] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set x [place_row $ahb $PIN_LAYER_V [expr {$x + 1.536}] 0.288 south]
set own_scan {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend own_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [place_row $own_scan $PIN_LAYER_V [expr {$x + 1.536}] 0.384 south]
if {$x > [lindex $column_area 2]} {
  error "pins: the south pins of the column run to x = $x, past the column"
}

# SOUTH EDGE UNDER THE PARTITIONS
set placed_scan 0
for {set index 0} {$index < 4} {incr index} {
  set partition [$block findInst u_part$index]
  for {set chain 0} {$chain < 16} {incr chain} {
    foreach direction {scan_in scan_out} {
      set box [[$partition findITerm "$direction\[$chain\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set port "$direction\[[expr {8 + 16 * $index + $chain}]\]"
      place_pin -pin_name $port -layer $PIN_LAYER_V -location [list $x 0] -force_to_die_boundary
      incr placed_scan
    }
  }
}

# All ports placed
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports not placed, such as [lindex $unplaced 0]"
}
puts "pins: [llength [$block getBTerms]] placed, $placed_scan of them under the partitions"
