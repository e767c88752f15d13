set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/4_place.def"}]
source flow/$level/config.tcl
source $build_dir/../outline.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc inst_box {inst} {
  box_um [$inst getBBox]
}

proc pin_centre {bterm} {
  lassign [box_um [$bterm getBBox]] lx ly ux uy
  list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}

proc is_filler_kind {master} {
  string match TAPCELL* [$master getName]
}

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
# Take the core from the sizing, because the DEF gives none.
lassign [expr {$level eq "sme_partition" ? $partition_core : $core_area}] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set tolerance 0.01

# OUTLINE
if {$level eq "sme_partition"} {
  set expected $partition_die
} else {
  set expected $die_area
}
set same [expr {abs($die_ux - [lindex $expected 2]) < $tolerance && abs($die_uy - [lindex $expected 3]) < $tolerance}]
result outline $same [format "die %.3f x %.3f um, sized %s" $die_ux $die_uy [lrange $expected 2 3]]
if {$level eq "sme_slice"} {
  set ratio [expr {$die_ux / $die_uy}]
  result aspect [expr {abs($ratio - 2.0) < 0.005}] [format "width over height %.4f" $ratio]
}

# CELLS, MACROS AND UTILIZATION
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_filler_kind $master]} {
    lappend cells $inst
  }
}

proc area_inside {insts region} {
  lassign $region rlx rly rux ruy
  set area 0.0
  foreach inst $insts {
    lassign [inst_box $inst] lx ly ux uy
    set width [expr {min($ux, $rux) - max($lx, $rlx)}]
    set height [expr {min($uy, $ruy) - max($ly, $rly)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

if {$level eq "sme_partition"} {
  set region [list $core_lx $core_ly $core_ux $core_uy]
  set target 63.0
} else {
  set region $column_area
  set target 62.0
}
set region_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "sme_partition"} {
    lappend region_macros $inst
  }
}
lassign $region rlx rly rux ruy
set region_area [expr {($rux - $rlx) * ($ruy - $rly)}]
set used [expr {[area_inside $cells $region] + [area_inside $region_macros $region]}]
set utilization [expr {100.0 * $used / $region_area}]
# Allow 2 points below and 8 above the target. The outline is sized at the
# target from the synthesized cells, and repair may add up to 8 points.
result utilization [expr {$utilization >= $target - 2.0 && $utilization <= $target + 8.0}] \
  [format "%.1f%% of the %s (target %.0f%%, %.0f um2 of cells and macros)" $utilization \
    [expr {$level eq "sme_partition" ? "core" : "column"}] $target $used]

# KEEP-OUTS
set stray {}
if {$level eq "sme_partition"} {
  set west_edge 0.0
  set east_edge $core_ux
  foreach inst $macros {
    lassign [inst_box $inst] lx ly ux uy
    if {$ux < ($core_lx + $core_ux) / 2} {
      set west_edge [expr {max($west_edge, $ux)}]
    } else {
      set east_edge [expr {min($east_edge, $lx)}]
    }
  }
  foreach inst $cells {
    lassign [inst_box $inst] lx ly ux uy
    if {$lx < $west_edge || $ux > $east_edge} {
      lappend stray [$inst getName]
    }
  }
  result keep-outs [expr {[llength $stray] == 0}] \
    [format "%d cells outside the logic strip %.2f to %.2f um" [llength $stray] $west_edge $east_edge]
} else {
  foreach inst $cells {
    lassign [inst_box $inst] lx ly ux uy
    # Legalisation may push a cell up to a micron into the soft keep-out.
    if {$lx > $rux + 1.0 && ![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} {
      lappend stray [$inst getName]
    }
  }
  result keep-outs [expr {[llength $stray] == 0}] \
    "[llength $stray] logic cells outside the column[expr {[llength $stray] ? ", such as [lindex $stray 0]" : ""}]"
}

# CELLS OVER MACROS
set overlaps 0
foreach macro $macros {
  lassign [inst_box $macro] mlx mly mux muy
  foreach inst $cells {
    lassign [inst_box $inst] lx ly ux uy
    if {$lx < $mux && $ux > $mlx && $ly < $muy && $uy > $mly} {
      incr overlaps
    }
  }
}
result macro-overlap [expr {$overlaps == 0}] "$overlaps cells over macros"

# TOP GRID OVER PARTITIONS
# The top's grid must stay above M6 over the partitions, whose own grid and
# wiring end there.
if {$level eq "sme_slice"} {
  set low_shapes 0
  set partition_boxes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sme_partition"} {
      lappend partition_boxes [$inst getBBox]
    }
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          # A via may stand on a partition's M6 supply pins.
          set lowest [expr {[[$via getBottomLayer] getRoutingLevel] + 1}]
        } else {
          set lowest [[$box getTechLayer] getRoutingLevel]
        }
        if {$lowest > 6} {
          continue
        }
        foreach part $partition_boxes {
          if {[$box xMin] < [$part xMax] && [$box xMax] > [$part xMin] && [$box yMin] < [$part yMax] && [$box yMax] > [$part yMin]} {
            incr low_shapes
            break
          }
        }
      }
    }
  }
  result grid-over-partitions [expr {$low_shapes == 0}] "$low_shapes supply shapes of the top below M7 over the partitions"
}

# MACRO PLACES AND ORIENTATION
if {$level eq "sme_partition"} {
  set wrong {}
  set heights {}
  foreach inst $macros {
    lassign [inst_box $inst] lx ly ux uy
    set west [expr {$ux < ($core_lx + $core_ux) / 2}]
    set orient [$inst getOrient]
    # Pins face the strip, mirrored in the west column and as drawn in the east.
    if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
      lappend wrong "[$inst getName] $orient"
    }
    if {[regexp {g_group\\?\[(\d+)\\?\]\.u_group\.u_(mask0|mask1)_ram} [$inst getName] -> group lane]} {
      dict set heights $group $lane $ly
      if {($lane eq "mask0") != $west} {
        lappend wrong "[$inst getName] on the wrong side"
      }
    }
  }
  result macro-orientation [expr {[llength $wrong] == 0}] \
    "[llength $macros] SRAMs[expr {[llength $wrong] ? ", wrong: [lindex $wrong 0]" : ""}]"
  set uneven 0
  dict for {group lanes} $heights {
    if {abs([dict get $lanes mask0] - [dict get $lanes mask1]) > $tolerance} {
      incr uneven
    }
  }
  result mask-pairs [expr {$uneven == 0 && [dict size $heights] > 0}] \
    "[dict size $heights] groups, $uneven with lane SRAMs at different heights"
} else {
  set wrong {}
  set partitions {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [inst_box $inst] lx ly ux uy
    switch -glob $master {
      sme_partition {
        lappend partitions [list $lx $ly $ux $uy]
        set ok [expr {$orient eq "R0"}]
      }
      fakeram7_2048x39 -
      fakeram7_256x256 {
        # Pins east, mirrored or turned by 180 degrees
        set ok [expr {$orient in {MY R180} && $lx < $rlx + 10.0}]
      }
      fakeregfile_128x64 {
        set ok [expr {$orient eq "R0" && $ux > $rux - 10.0}]
      }
      default {
        set ok 0
      }
    }
    if {!$ok} {
      lappend wrong "[$inst getName] $orient"
    }
  }
  result macro-orientation [expr {[llength $wrong] == 0}] \
    "[llength $macros] macros[expr {[llength $wrong] ? ", wrong: [lindex $wrong 0]" : ""}]"

  # Partitions flush north, channels at most 10 um
  set partitions [lsort -real -index 0 $partitions]
  set gaps [list [expr {[lindex $partitions 0 0] - $rux}]]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend gaps [expr {[lindex $partitions $index 0] - [lindex $partitions $index-1 2]}]
  }
  set south [expr {[lindex $partitions 0 1] - $core_ly}]
  set north [expr {$core_uy - [lindex $partitions 0 3]}]
  set east [expr {$core_ux - [lindex $partitions end 2]}]
  set worst_gap [tcl::mathfunc::max {*}$gaps $south $east]
  result channels [expr {$worst_gap <= 10.0 + $tolerance && $north < 0.5 && [llength $partitions] == 4}] \
    [format "widest channel %.2f um, north gap %.2f, east gap %.2f" $worst_gap $north $east]
}

# PIN SIDES
proc side_of {bterm} {
  global die_ux die_uy tolerance
  lassign [pin_centre $bterm] x y
  if {$x < $tolerance + 0.1} { return west }
  if {$x > $die_ux - $tolerance - 0.1} { return east }
  if {$y < $tolerance + 0.1} { return south }
  if {$y > $die_uy - $tolerance - 0.1} { return north }
  return inside
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set wrong {}
set layer_faults {}
set top_number [[[$block getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  if {$level eq "sme_partition"} {
    switch -regexp $name {
      {^(rst_west_n|done_west|feed_west_|pause_west|cfg_west_|hit_west_|rsp_west_)} { set want west }
      {^(rst_east_n|done_east|feed_east_|pause_east|cfg_east_|hit_east_|rsp_east_)} { set want east }
      default { set want south }
    }
  } else {
    switch -regexp $name {
      {^(s_axis_|verdict_)} { set want west }
      default { set want south }
    }
  }
  if {$side ne $want} {
    lappend wrong "$name on $side"
  }
  set layer [[[$block getTech] findLayer [pin_layer $bterm]] getRoutingLevel]
  if {$layer > $top_number} {
    lappend layer_faults $name
  }
}
result pin-sides [expr {[llength $wrong] == 0}] \
  "[llength [$block getBTerms]] ports[expr {[llength $wrong] ? ", [llength $wrong] misplaced, such as [lindex $wrong 0]" : ""}]"

if {$level eq "sme_partition"} {
  # East pins level with west partners
  set unlevel 0
  set pairs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(\w+)_east(_\w+)?(\[(\d+)\])?$} $name -> head tail - bit]} {
      continue
    }
    set slotted [dict create feed_east_valid 1 feed_east_first 1 feed_east_last 1 feed_east_lane1 1 \
      feed_east_data 16 feed_east_flow 6 pause_east 1 cfg_east_sel 1 hit_east_valid 1 hit_east_vec 256]
    set bus "${head}_east$tail"
    set partner "${head}_west$tail"
    if {$name eq "rst_east_n"} {
      set partner rst_west_n
    } elseif {$bit ne ""} {
      set west_bit [expr {[dict exists $slotted $bus] ? $bit + [dict get $slotted $bus] : $bit}]
      set partner "$partner\[$west_bit\]"
    }
    set other [$block findBTerm $partner]
    if {$other eq "NULL"} {
      incr unlevel
      continue
    }
    incr pairs
    if {abs([lindex [pin_centre $bterm] 1] - [lindex [pin_centre $other] 1]) > $tolerance} {
      incr unlevel
    }
  }
  result pin-pairs [expr {$unlevel == 0 && $pairs > 0}] "$pairs east pins, $unlevel not level with their west partner"
  set clock_x [lindex [pin_centre [$block findBTerm core_clk]] 0]
  result clock-pins [expr {abs($clock_x - $die_ux / 2) < 5.0}] [format "core_clk at x = %.2f um of %.2f" $clock_x $die_ux]
} else {
  set stream_y [lindex [pin_centre [$block findBTerm "s_axis_tdata\[63\]"]] 1]
  result stream-pins [expr {$stream_y < $die_uy / 4}] [format "stream pins up to y = %.1f um" $stream_y]
  set clock_x [lindex [pin_centre [$block findBTerm core_clk]] 0]
  result clock-pins [expr {$clock_x < 20.0}] [format "core_clk at x = %.2f um" $clock_x]
}

# ROUTING LAYERS
set wanted [expr {$level eq "sme_partition" ? "M6" : "M7"}]
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_wanted [expr {$level eq "sme_partition" ? 6 : 9}]
result routing-layers [expr {$MAX_ROUTING_LAYER eq $wanted && [llength $layer_faults] == 0 && $supply_top == $supply_wanted}] \
  "signals up to $MAX_ROUTING_LAYER (want $wanted), [llength $layer_faults] pins above it, supply up to M$supply_top (want M$supply_wanted)"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc source_flop {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Scan input behind repair buffers
proc source_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_phase {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^shift_clk(\d)$} [$bterm getName] -> phase]} {
        return $phase
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$inst findITerm B1] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

set chain_count [expr {$level eq "sme_partition" ? 16 : 8}]
set per_phase [expr {$chain_count / 4}]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flop [source_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set length 0
  set phases {}
  set start ""
  while {$flop ne "NULL"} {
    incr length
    dict set phases [clock_phase [[$flop findITerm CLK] getNet]] 1
    set si_net [[$flop findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      break
    }
    if {[llength [$si_net getBTerms]]} {
      set start [[lindex [$si_net getBTerms] 0] getName]
      break
    }
    set flop [source_flop $si_net]
    if {$flop eq "NULL"} {
      set start [source_port $si_net]
    }
    if {$length > 100000} {
      break
    }
  }
  lappend lengths $length
  set want_phase [expr {$chain / $per_phase}]
  if {$start ne "scan_in\[$chain\]" || [dict keys $phases] ne [list $want_phase]} {
    lappend chain_faults "chain $chain: from '$start', phases [dict keys $phases]"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result scan-chains [expr {[llength $chain_faults] == 0 && $shortest > 0}] \
  "$chain_count chains of $shortest to $longest flops[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ", each from its scan input on its own phase"}]"
result chain-lengths [expr {$spread <= 10.0 && $shortest > 0}] [format "spread %.1f%% (at most 10%%)" $spread]

# SCAN ENABLE TREE
set widest 0
set enable_nets 0
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads} {
    incr enable_nets
    set widest [expr {max($widest, $loads)}]
  }
}
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result scan-enable-tree [expr {$widest <= 64 && $port_loads <= 8}] \
  "$enable_nets nets reach the SE pins, at most $widest on one; the port drives $port_loads pins"

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
