source flow/common.tcl
source flow/corners.tcl
load_design 4_place
source flow/$level/cts.tcl

# Take the clock wire values from M5, which carries the trunks. The
# platform's clock values are 51 ohm/um, nearly three times those of M5.
set_wire_rc -clock -layer M5
flow_hook cts_start

# CLOCK ARRIVALS
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc register_mean {corner} {
  set times [dict values [dict get [::clock_arrival::sinks core_clk] $corner]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM CLOCK PINS
# Disconnect the SRAM clock pins from their gates until the register tree is
# built, so that each gate is a plain sink. The tree builder would otherwise
# put the SRAMs on a macro tree of their own, far from the registers.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their gates"

# CLOCK TREE
set ::cts_tool_options {}
flow_hook cts_options
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS {*}$::cts_tool_options
set ::clock_tree_built 1
if {[file exists flow/$level/cts_balance.tcl]} {
  source flow/$level/cts_balance.tcl
}
if {[file exists flow/$level/shift_balance.tcl]} {
  source flow/$level/shift_balance.tcl
}

# SRAM CLOCK GATES
# Size each SRAM clock gate up and move it beside the SRAM clock pin, on the
# side of the logic. An ICGx1 a few rows off took over 200 ps to drive the pin.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $SRAM_GATE_CELL]
set moved 0
foreach pair $sram_clocks {
  lassign $pair iterm net
  $iterm connect $net
  set gate NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set pin [$iterm getBBox]
  set sram [[$iterm getInst] getBBox]
  set gap [expr {round([lindex $MACRO_ROWS_HALO 0] * $dbu)}]
  if {[$pin xMin] - [$sram xMin] < [$sram xMax] - [$pin xMax]} {
    set x [expr {[$sram xMin] - $gap - [$gate_master getWidth]}]
  } else {
    set x [expr {[$sram xMax] + $gap}]
  }
  $gate setLocation $x [expr {[$pin yMin] - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved SRAM clock gates sized to $SRAM_GATE_CELL beside their pins"

# SRAM CLOCK ADVANCE
# Move each SRAM gate up the tree one level at a time while that brings the
# SRAM nearer the register mean, at most SRAM_CLOCK_ADVANCE levels. Behind its
# gate an SRAM is clocked some 80 ps after the registers around it, which read
# paths that hold a whole SRAM access cannot spare. Without the bound the top's
# gates went four levels up and loaded the phase trunks, which then clocked
# the phase 3 registers some 190 ps after phase 2.
if {$SRAM_CLOCK_ADVANCE} {
  estimate_parasitics -placement
  set mean [register_mean SS]
  foreach pair $sram_clocks {
    lassign $pair iterm net
    set sram_pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set gate_clock [[[driver_of $net] getInst] findITerm CLK]
    set levels 0
    while {$levels < $SRAM_CLOCK_ADVANCE} {
      set gap [expr {abs([pin_arrival $sram_pin SS] - $mean)}]
      set leaf [driver_of [$gate_clock getNet]]
      if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        break
      }
      set lower [$gate_clock getNet]
      $gate_clock disconnect
      $gate_clock connect [[[$leaf getInst] findITerm A] getNet]
      estimate_parasitics -placement
      if {abs([pin_arrival $sram_pin SS] - $mean) >= $gap} {
        $gate_clock disconnect
        $gate_clock connect $lower
        estimate_parasitics -placement
        break
      }
      incr levels
    }
    puts [format "cts: [[$iterm getInst] getName] clocked %d levels higher, %.1f ps from the mean" $levels \
      [expr {[pin_arrival $sram_pin SS] - $mean}]]
  }
}
report_cts -out_file $build_dir/5_cts.tree.rpt

# CONSTRAINTS WITH THE TREE
# Read the modes again, because the port budgets count from the mean register
# arrival, which exists only once the tree is built.
estimate_parasitics -placement
load_modes
estimate_parasitics -placement

# REPAIR
repair_design -case_ports
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
check_placement
flow_hook cts

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
stage_reports 5_cts
save_stage 5_cts
