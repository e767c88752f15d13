# The last partition is flush with the east core edge, so its tied east inputs
# have no rows beside them. Their tie cells would stand west of the partition,
# and the wires would have to cross it, where the top has no horizontal layer.
# Instead a few shared tie nets come from the south channel and climb the
# east die margin, and repair leaves them as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set last [$block findInst u_part3]
set east_edge [[$last getBBox] xMax]

# TIED EAST PINS BY VALUE
set tied {}
foreach iterm [$last getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getBBox] xMax] != $east_edge} {
    continue
  }
  foreach driver [$net getITerms] {
    set master [[$driver getInst] getMaster]
    if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
      dict lappend tied [$master getName] [list $iterm [[$iterm getBBox] yMin] [$driver getInst] $net]
    }
  }
}

# SHARED TIE NETS
# Ties stand in the lowest row of the south channel, eastwards from the last
# partition's middle, one site group apart.
set row_y [[$block getCoreArea] yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_lx [[$block getCoreArea] xMin]
set x [expr {$core_lx + (([[$last getBBox] xMin] + [[$last getBBox] xMax]) / 2 - $core_lx) / $site_width * $site_width}]
set group_index 0
set shared_nets {}
dict for {master_name pins} $tied {
  set master [$db findMaster $master_name]
  set pins [lsort -integer -index 1 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $EAST_TIE_GROUP} {
    set group [lrange $pins $first [expr {$first + $EAST_TIE_GROUP - 1}]]
    set tie [odb::dbInst_create $block $master "east_tie_$group_index"]
    set net [odb::dbNet_create $block "east_tie_net_$group_index"]
    [lindex [$tie getITerms] 0] connect $net
    foreach pin $group {
      lassign $pin iterm - old_tie old_net
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $old_net
    }
    $tie setLocation $x $row_y
    $tie setPlacementStatus LOCKED
    lappend shared_nets "east_tie_net_$group_index"
    set x [expr {$x + 8 * $site_width}]
    incr group_index
  }
}
set_dont_touch [get_nets $shared_nets]
puts "east ties: [tcl::mathop::+ {*}[lmap {name pins} $tied {llength $pins}]] pins of u_part3 on $group_index shared tie nets"
