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
# DATA INVERTERS AND BUFFERS
# Clock buffers and inverters are kept for the clock trees, so synthesis's data copies become the
# plain cells of the same drive.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*__)clk(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> prefix kind drive]} continue
  set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
  set clock_load 0
  if {[$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
        set clock_load 1
      }
    }
  }
  if {$clock_load} continue
  set plain [[ord::get_db] findMaster $prefix${kind}_$drive]
  if {$plain eq "NULL" || [dont_use [$plain getName]]} {
    error "no plain cell for [$inst getName], a [[$inst getMaster] getName]"
  }
  $inst swapMaster $plain
  incr swapped
}

write_report 4_scan [list "flops replaced by their scan twins: $replaced" \
  "clock buffers and inverters on data nets made plain: $swapped"]

write_stage 4_scan
