set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set bump_pitch 50.0
set pad_size 20.0

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build_dir/4_place.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 STRAPS BY NET
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        set strap_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

set along [expr {int(($pad_size - $strap_width) / $strap_width / 2)}]

# BUMPS IN A CHECKERBOARD
# Feed every M9 strap of the bump's net under its 20 um pad, with points one
# strap width (4 um) apart along the pad. The sign-off solver feeds a 4 um
# square at each point.
set points {VDD {} VSS {}}
set columns [expr {int(([$die dx] / $dbu - ($bump_pitch + $pad_size) / 2) / $bump_pitch) + 1}]
set rows [expr {int(([$die dy] / $dbu - ($bump_pitch + $pad_size) / 2) / $bump_pitch) + 1}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_pitch / 2 + $column * $bump_pitch}]
    set y [expr {$bump_pitch / 2 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) <= $pad_size / 2 && $y - $pad_size / 2 >= $low && $y + $pad_size / 2 <= $high} {
        for {set step [expr {-$along}]} {$step <= $along} {incr step} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $strap_width}]]
        }
      }
    }
  }
}

# FEED POINT FILE
set out [open $build_dir/power_sources.toml w]
dict for {net list} $points {
  puts $out "sources.$net = \[[join $list {, }]\]"
}
close $out
puts "bumps: $columns x $rows, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
