set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONISER PAIRS
# Keep both flops of a two-flop synchroniser (meta and sync of one instance
# path) plain, so that no chain passes through them.
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.(meta|sync)\$} [$inst getName] -> path stage]} {
    dict lappend stages $path $stage
  }
}
set synchroniser_paths {}
dict for {path found} $stages {
  if {"meta" in $found && "sync" in $found} {
    dict set synchroniser_paths $path 1
  }
}

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP TO SCAN FLOPS
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.(meta|sync)\$} $name -> path] && [dict exists $synchroniser_paths $path]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $kept synchroniser flops kept"
