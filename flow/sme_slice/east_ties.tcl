set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set last [$block findInst u_part3]
set east_edge [[$last getBBox] xMax]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# TIED EAST PINS
set ties {}
foreach iterm [$last getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getBBox] xMax] != $east_edge} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend ties [list [$driver getInst] [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    }
  }
}

# PLACEMENT IN THE STRIP
# Place each tie in the rows between u_part3 and the east core edge, just
# outside the halo and level with its pin, so that no tie net crosses the
# partition or climbs the die margin.
set halo [expr {round([lindex $MACRO_ROWS_HALO 0] * $dbu)}]
set x [expr {[$core xMin] + (($east_edge + $halo - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
foreach entry $ties {
  lassign $entry tie pin_y
  set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
  $tie setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $tie setPlacementStatus PLACED
}
puts "east ties: [llength $ties] tie cells of u_part3's east pins placed in the east strip"

# UNUSED EAST OUTPUTS
# Keep repair off the loadless east outputs of u_part3, which it would
# otherwise give buffers in the strip that drive nothing.
set unused {}
foreach iterm [$last getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$iterm isOutputSignal] && [[$iterm getBBox] xMax] == $east_edge
      && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    lappend unused [$net getName]
  }
}
puts "east ties: [llength $unused] unused east outputs of u_part3 kept as they are"
