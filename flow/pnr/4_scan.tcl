source [file join [file dirname [info script]] procs.tcl]

read_db $pnr_dir/3_pdn.odb
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the block has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# SCAN REPLACEMENT
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name with
# its connections, and the scan enable is joined. Scan data inputs stay open until stitching.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore] == 0} continue
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    if {[regexp {__e?df} [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr replaced
}

if {[llength $kept] > 0} {
  error "flops without an allowed scan twin:\n[join $kept \n]"
}
write_report 4_scan [list "flops replaced by their scan twins: $replaced"]

write_stage 4_scan
