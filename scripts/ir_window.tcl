set platform_dir $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set phase $::env(PHASE)
set supply_v $::env(SUPPLY_V)
set limit_pct $::env(IR_LIMIT_PCT)
file mkdir $report_dir

# INPUT FILES
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF) $::env(VCD)] {
  if {![file exists $path]} {
    puts "FAIL ir window: $path is missing"
    exit 1
  }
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

# GRID RESISTANCE
# Give each layer the platform's value per micron times its width, and each
# via its value per cut, because the technology LEF carries no resistance.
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
    set ohms [expr {$kohms * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } else {
    set ohms [expr {$kohms * 1000.0}]
  }
  $layer setResistance $ohms
  puts [format "resistance %s %.3f ohm" $name $ohms]
}

# TIMING AND ACTIVITY
read_sdc constraints/sme_partition/window.sdc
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
  puts "FAIL ir window: no single output of the phase $phase clock mux"
  exit 1
}
lassign [get_property $mux_out activity] density duty origin
set shifted [expr {$origin eq "vcd" && abs($density * $period_s - 2.0) < 0.02}]
puts [format "%s shift phase %s clock mux: %.4g transitions per second from %s (%.4g expected)" \
  [expr {$shifted ? "PASS" : "FAIL"}] $phase $density $origin [expr {2.0 / $period_s}]]
if {!$shifted} {
  incr failures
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
  set voltage_file $report_dir/$rail.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $rail -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    puts "FAIL ir window: no voltages for $rail"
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
    puts "FAIL ir window: the solver gave no voltages for $rail"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply_v}]
  set ok [expr {$pct <= $limit_pct}]
  puts [format "%s ir window phase %s %s: %.3f%% (at most %s), %.3f mV at %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $phase $rail $pct $limit_pct [expr {1000.0 * $worst}] $worst_at]
  if {!$ok} {
    incr failures
  }
}

exit [expr {$failures > 0}]
