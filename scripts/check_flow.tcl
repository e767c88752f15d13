set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$stage.def"}]
set summary_file [expr {[info exists ::env(CHECK_SUMMARY)] ? $::env(CHECK_SUMMARY) : "$build_dir/$stage.summary.rpt"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# PLACEMENT LEGALITY
set legal [expr {[catch {check_placement -verbose} message] == 0}]
result placement $legal [expr {$legal ? "check_placement clean" : $message}]

# MACROS
set die [$block getDieArea]
set macros {}
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
  }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
set ok [expr {[llength $macros] > 0 && $unplaced == 0 && $outside == 0 && $overlaps == 0}]
result macros $ok "[llength $macros] macros, $unplaced unplaced, $outside outside the die, $overlaps overlapping pairs"

# SUPPLY CONNECTIONS
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set ok [expr {$supply_pins > 0 && [llength $open_pins] == 0}]
result supply $ok "$supply_pins supply pins, [llength $open_pins] not on a supply net [lrange $open_pins 0 4]"

# SLACK AGAINST THE PENDING LIST
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
set figures {}
if {[file exists $summary_file]} {
  set handle [open $summary_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $handle
}
foreach {figure kind} {setup_wns_ps setup hold_wns_ps hold} {
  if {![dict exists $figures $figure]} {
    result $kind-slack 0 "no $figure in $summary_file"
    continue
  }
  set value [dict get $figures $figure]
  set key "flow-$kind-$level"
  if {$value >= 0} {
    result $kind-slack 1 "$figure $value"
  } elseif {[lsearch -exact $pending $key] >= 0} {
    result $kind-slack 1 "$figure $value, listed in $pending_file as $key"
  } else {
    result $kind-slack 0 "$figure $value, and $pending_file has no row $key"
  }
}

# ROUTER COUNTS
if {$stage ne "4_place"} {
  foreach figure {router_violations wiring_faults} {
    if {![dict exists $figures $figure]} {
      result $figure 0 "no $figure in $summary_file"
    } else {
      set value [dict get $figures $figure]
      result $figure [expr {$value == 0}] "$figure $value"
    }
  }
}

puts "check_flow $level $stage: $failures failed"
if {$failures > 0} {
  exit 1
}
