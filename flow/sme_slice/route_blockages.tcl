# PACKET BUFFER PINS
# Block M5 over each regfile, so that its pins are reached by M4 wires from
# the west. The regfiles block only M1 to M4, and the router dropped vias from
# M5 onto their narrow edge pins, leaving 1,400 spacing and short markers.
set block [ord::get_db_block]
set blocked_layer [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $blocked_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
