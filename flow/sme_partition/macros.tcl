set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# SRAMS BY ROLE
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_group\\?\[(\d+)\\?\]\.u_group\.u_(mask0|mask1|flow)_ram\.} [$inst getName] -> group role]} {
    error "SRAM [$inst getName] has no known role"
  }
  dict set rams $group $role $inst
}
set groups [lsort -integer [dict keys $rams]]

# ROWS, SOUTH TO NORTH
# Each row is {west east}. A group's two mask SRAMs face each other in one row,
# and each flow-state row lies between the mask rows of its two groups.
set rows {}
foreach {first second} $groups {
  lappend rows [list [dict get $rams $first mask0] [dict get $rams $first mask1]]
  if {$second ne ""} {
    lappend rows [list [dict get $rams $first flow] [dict get $rams $second flow]]
    lappend rows [list [dict get $rams $second mask0] [dict get $rams $second mask1]]
  } else {
    lappend rows [list [dict get $rams $first flow] {}]
  }
}

# SRAM PLACEMENT
set row_pitch [expr {($core_uy - $core_ly) / [llength $rows]}]
set index 0
foreach row $rows {
  lassign $row west east
  set master [$west getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [snap [expr {$core_ly + ($index + 0.5) * $row_pitch - $height / 2}] 0.048]
  set west_x [snap [expr {$core_lx + $MACRO_EDGE_SETBACK}] 0.216]
  set east_x [snap [expr {$core_ux - $MACRO_EDGE_SETBACK - $width}] 0.216]

  # Mirror the west column, because the SRAM pins are on the west edge.
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
  $west setPlacementStatus LOCKED
  if {$east ne ""} {
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    $east setPlacementStatus LOCKED
  }
  incr index
}

# ROWS IN THE LOGIC STRIP ONLY
# Cut every row to the strip between the two SRAM columns. The narrow rows
# beside and between the SRAMs would collect feedthrough buffers far from
# their wires.
set halo_x [lindex $MACRO_ROWS_HALO 0]
set strip_lx [expr {round(($west_x + $width + $halo_x) * $dbu)}]
set strip_ux [expr {round(($east_x - $halo_x) * $dbu)}]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set first [expr {$row_x + (($strip_lx - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($strip_ux - $first) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first $row_y $orient HORIZONTAL $sites $site_width
}

puts "macros: [llength $rows] rows of SRAMs, row pitch [format %.2f $row_pitch] um"
