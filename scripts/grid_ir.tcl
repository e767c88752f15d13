set platform_dir $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set supply_v 0.7
file mkdir $report_dir

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OLD GRID OFF
# Remove the special wires, supply pins and signal routing but keep the
# placement, so that the candidate grid is judged on the same current map as
# the old one.
proc via_count {} {
  global block
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          incr count
        }
      }
    }
  }
  return $count
}
puts "grid vias before: [via_count]"
if {$::env(GRID_TCL) ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Remove the routing obstructions made after the old grid, which would keep
  # the new grid's vias off the macros' pins.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }

  # CANDIDATE GRID
  source $::env(GRID_TCL)
  pdngen
}
puts "grid vias after: [via_count]"
foreach name {VDD VSS} {
  check_power_grid -net $name
}

# TRACK SHARE
lassign $::env(REGION) region_x0 region_y0 region_x1 region_y1
proc track_share {layer_name} {
  global block tech dbu region_x0 region_y0 region_x1 region_y1
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set low [expr {round($region_x0 * $dbu)}]
    set high [expr {round($region_x1 * $dbu)}]
    set cut [expr {round(($region_y0 + $region_y1) / 2 * $dbu)}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {round($region_y0 * $dbu)}]
    set high [expr {round($region_y1 * $dbu)}]
    set cut [expr {round(($region_x0 + $region_x1) / 2 * $dbu)}]
  }
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          if {[$box yMin] <= $cut && [$box yMax] >= $cut && [$box dx] < [$box dy]} {
            lappend spans [list [expr {[$box xMin] - $half}] [expr {[$box xMax] + $half}]]
          }
        } elseif {[$box xMin] <= $cut && [$box xMax] >= $cut && [$box dy] < [$box dx]} {
          lappend spans [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
        }
      }
    }
  }
  set total 0
  set blocked 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr blocked
        break
      }
    }
  }
  return [list $blocked $total]
}
foreach layer_name $::env(SHARE_LAYERS) {
  lassign [track_share $layer_name] blocked total
  puts [format "tracks %s: %d of %d blocked (%.1f%%)" $layer_name $blocked $total \
    [expr {$total ? 100.0 * $blocked / $total : 0}]]
}

# RESISTANCE
# Give M8 and M9 the value per square of M7, and V9 that of V8, because the
# platform gives ohms per micron only for M1 to M7 at the default width.
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {line kind name kohms} [regexp -all -inline -line \
    {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    $layer setResistance [expr {$kohms * 1000.0}]
  }
}
foreach {name like} {M8 M7 M9 M7 V9 V8} {
  [$tech findLayer $name] setResistance [[$tech findLayer $like] getResistance]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "resistance %s %.3f" [$layer getName] [$layer getResistance]]
  }
}

# INSTANCE POWER
set power_file [open $::env(POWER_TSV)]
gets $power_file
set watts [dict create]
while {[gets $power_file line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $power_file
set total_w 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $watts $plain]} {
    set power [expr {[dict get $watts $plain]}]
    set_pdnsim_inst_power -inst $name -power $power
    set total_w [expr {$total_w + $power}]
  }
}
puts [format "instance power: %.2f mW" [expr {1000 * $total_w}]]

# SUPPLY POINTS
# A partition is fed over its own M6 pins, the top at its bumps.
set sources {}
if {$::env(FEED) eq "bumps"} {
  set pitch 50.0
  set pad 20.0
  set die [$block getDieArea]
  set columns [expr {int(([$die dx] / $dbu - ($pitch + $pad) / 2) / $pitch) + 1}]
  set rows [expr {int(([$die dy] / $dbu - ($pitch + $pad) / 2) / $pitch) + 1}]
  foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$pitch / 2 + $column * $pitch}]
        set y [expr {$pitch / 2 + $row * $pitch}]
        if {(($column + $row) % 2 == 0) != ($name eq "VDD")} {
          continue
        }
        foreach strap $straps {
          lassign $strap strap_x low high
          if {abs($strap_x - $x) <= $pad / 2 && $y >= $low && $y <= $high} {
            lappend points [list $strap_x $y]
          }
        }
      }
    }
    dict set sources $name $points
    puts "$name feed points: [llength $points]"
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# STATIC IR DROP
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$net getName] -voltage $supply_v
    }
    GROUND {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
  }
}
foreach rail $::env(RAILS) {
  set options {}
  if {[dict exists $sources $rail]} {
    set vsrc $report_dir/$rail.vsrc
    set handle [open $vsrc w]
    foreach point [dict get $sources $rail] {
      puts $handle [format "%.3f, %.3f, 1.6, %s" {*}$point [expr {$rail eq "VDD" ? $supply_v : 0}]]
    }
    close $handle
    set options [list -vsrc $vsrc]
  }
  set voltage_file $report_dir/$rail.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $rail -voltage_file $voltage_file {*}$options
  if {![file exists $voltage_file]} {
    puts "ir $rail: no voltages"
    exit 1
  }

  set handle [open $voltage_file]
  gets $handle
  set worst 0.0
  set sum 0.0
  set nodes 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $supply_v - $volts : $volts}]
    set sum [expr {$sum + $drop}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set worst_at [lrange $fields 0 0][format " (%s, %s)" {*}[lrange $fields 3 4]]
    }
  }
  close $handle
  if {$nodes == 0} {
    puts "ir $rail: no nodes"
    exit 1
  }
  puts [format "ir %s: worst %.3f%% (%.2f mV) at %s, mean %.3f%% over %d nodes" $rail \
    [expr {100 * $worst / $supply_v}] [expr {1000 * $worst}] $worst_at \
    [expr {100 * $sum / $nodes / $supply_v}] $nodes]
}
