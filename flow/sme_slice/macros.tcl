set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $column_area column_lx column_ly column_ux column_uy

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_locked {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# MACROS BY MASTER
set by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
}

# PARTITIONS
foreach inst [dict get $by_master sme_partition] {
  if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index"
  }
  place_locked $inst {*}$partition_origin($index) R0
}

# NODE TABLE AND RULE TABLE
# Turn the node table by 180 degrees, so that its address pins face the
# walker's logic towards the key extraction in the south. The turn takes
# its pins off the M4 tracks unless the origin lies 0.032 um above the
# 0.048 um grid.
set node_table [dict get $by_master fakeram7_2048x39]
lassign [macro_size $node_table] width height
set x [snap [expr {$column_lx + $MACRO_EDGE_SETBACK}] 0.216]
set node_y [expr {[snap [expr {$column_uy - $MACRO_EDGE_SETBACK - $height}] 0.048] - 0.016}]
place_locked $node_table $x $node_y R180

set rule_table [dict get $by_master fakeram7_256x256]
lassign [macro_size $rule_table] width height
set rule_y [snap [expr {$node_y - $MACRO_GAP - $height}] 0.048]
place_locked $rule_table $x $rule_y MY

# PACKET BUFFERS
set buffers [lsort [dict get $by_master fakeregfile_128x64]]
lassign [macro_size [lindex $buffers 0]] width height
set x [snap [expr {$column_ux - $MACRO_EDGE_SETBACK - $width}] 0.216]
set y [expr {$column_uy - $MACRO_EDGE_SETBACK}]
foreach inst $buffers {
  set y [expr {$y - $height}]
  place_locked $inst $x [snap $y 0.048] R0
  set y [expr {$y - $MACRO_GAP}]
}

# CHANNELS
# Soft blockages keep logic out of the channels beside and below the
# partitions and leave room for the repair and clock buffers of legalization.
set core [$block getCoreArea]
set partition_width [lindex $partition_die 2]
set partition_height [lindex $partition_die 3]
set channels {}
lappend channels [list $column_ux [lindex $core_area 1] [lindex $partition_origin(0) 0] [lindex $core_area 3]]
lappend channels [list $column_ux [lindex $core_area 1] [lindex $core_area 2] [lindex $partition_origin(0) 1]]
for {set index 0} {$index < 3} {incr index} {
  set east_edge [expr {[lindex $partition_origin($index) 0] + $partition_width}]
  lappend channels [list $east_edge [lindex $core_area 1] [lindex $partition_origin([expr {$index + 1}]) 0] [lindex $core_area 3]]
}
foreach channel $channels {
  lassign $channel lx ly ux uy
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}
puts "macros: [llength [dict get $by_master sme_partition]] partitions, [llength $buffers] packet buffers, [llength $channels] channels kept free"
