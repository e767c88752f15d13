set platform_dir $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set phase $::env(PHASE)
set supply_v $::env(SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)
set partition_mw $::env(PARTITION_MW)
file mkdir $report_dir

# INPUT FILES
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF) $::env(VCD) $::env(FEED_POINTS)] {
  if {![file exists $path]} {
    puts "FAIL ir window top: $path is missing"
    exit 1
  }
}
if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
  puts "FAIL ir window top: no partition power for phase $phase ($partition_mw)"
  exit 1
}

# LAYOUT AND LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# GRID RESISTANCE
# Give each layer the platform's value per micron times its width, and each
# via its value per cut. The platform stops at M7 and V8, so M8 and M9 take
# the value per square of M7, and V9 that of V8.
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {line kind name kohms} [regexp -all -inline -line \
    {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    continue
  }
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
    puts [format "resistance %s %.3f ohm" [$layer getName] [$layer getResistance]]
  }
}

# TIMING AND ACTIVITY
read_sdc constraints/sme_slice/window.sdc
read_spef $::env(SPEF)
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation > $report_dir/annotation.rpt
report_power > $report_dir/power.rpt

# SHIFT CHECK
# Fail an activity file without the shift. A window counts only where the
# phase's clock mux passes the stagger interval.
set failures 0
set period_s 1.25e-9
set mux_out [get_pins -of_objects [get_cells "g_clock\\\[$phase\\\].u_clock_mux.u_select"] -filter "direction == output"]
if {[llength $mux_out] != 1} {
  puts "FAIL ir window top: no single output of the phase $phase clock mux"
  exit 1
}
lassign [get_property $mux_out activity] density duty origin
set shifted [expr {$origin eq "vcd" && abs($density * $period_s - 2.0) < 0.02}]
puts [format "%s shift phase %s clock mux: %.4g transitions per second from %s (%.4g expected)" \
  [expr {$shifted ? "PASS" : "FAIL"}] $phase $density $origin [expr {2.0 / $period_s}]]
if {!$shifted} {
  incr failures
}

# PARTITION POWER
# The partitions' timing views carry no power of their own, so each instance
# is given the power of the partition's run of this window. That power takes
# the place of the switching of the partition's outputs, which the partition's
# run already holds in its output load.
set partitions 0
set replaced_w 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sme_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
    set replaced_w [expr {$replaced_w + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_corner]] 3]}]
    incr partitions
  }
}
if {$partitions == 0} {
  puts "FAIL ir window top: no partition instance"
  exit 1
}
set own_mw [expr {1000.0 * ([lindex [sta::design_power [sta::cmd_corner]] 3] - $replaced_w)}]
puts [format "power phase %s: %.2f mW, of which %d partitions at %.2f mW (%s) and the slice's own cells %.2f mW" \
  $phase [expr {$own_mw + $partitions * $partition_mw}] $partitions $partition_mw $::env(PARTITION_MW_FROM) $own_mw]

# FEED POINTS
# Feed each rail at the bump points of make bumps, a 4 um square on the M9
# strap under the pad at each point.
set handle [open $::env(FEED_POINTS)]
set points_text [read $handle]
close $handle
set sources {}
foreach {line rail list} [regexp -all -inline -line {^sources\.(\S+) = \[(.*)\]$} $points_text] {
  dict set sources $rail [regexp -all -inline {[-0-9.]+, [-0-9.]+} $list]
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
foreach rail {VDD VSS} {
  if {![dict exists $sources $rail] || [llength [dict get $sources $rail]] == 0} {
    puts "FAIL ir window top: no feed points for $rail in $::env(FEED_POINTS)"
    exit 1
  }
  set vsrc $report_dir/$rail.vsrc
  set handle [open $vsrc w]
  foreach point [dict get $sources $rail] {
    puts $handle "$point, 4.0, [expr {$rail eq "VDD" ? $supply_v : 0}]"
  }
  close $handle
  set voltage_file $report_dir/$rail.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    puts "FAIL ir window top: no voltages for $rail"
    exit 1
  }

  # Worst node
  set handle [open $voltage_file]
  gets $handle
  set worst 0.0
  set worst_at ""
  set nodes 0
  while {[gets $handle line] >= 0} {
    incr nodes
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $supply_v - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      lassign $fields instance terminal layer x y
      set worst_at "$instance ($x, $y)"
    }
  }
  close $handle
  if {$nodes == 0} {
    puts "FAIL ir window top: the solver gave no voltages for $rail"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply_v}]
  set ok [expr {$pct <= $limit_pct}]
  puts [format "%s ir window top phase %s %s: %.3f%% (at most %s), %.3f mV at %s, %d feed points" \
    [expr {$ok ? "PASS" : "FAIL"}] $phase $rail $pct $limit_pct [expr {1000.0 * $worst}] $worst_at \
    [llength [dict get $sources $rail]]]
  if {!$ok} {
    incr failures
  }
}

exit [expr {$failures > 0}]
