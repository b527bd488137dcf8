source [file join [file dirname [info script]] .. .. scripts parasitics_procs.tcl]

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# OpenRCX takes each via's resistance from the database, where the stages' RC file may have left
# other values, so the kit's are set again before extraction.
set cut_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
dict for {name ohms} [lef_cut_resistances $cut_lef] {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# COVERAGE
# OpenRCX only warns when it finds no wires, and then writes no file at all.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {![file exists $::env(SPEF)]} {
  error "no SPEF written to $::env(SPEF), $routed signal nets have wires"
}
set extracted 0
set file [open $::env(SPEF)]
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr extracted
  }
}
close $file
puts "$::env(RC_CORNER): $extracted nets in the SPEF, $routed routed signal nets"
if {$routed == 0 || $extracted < $routed} {
  error "the SPEF holds $extracted nets, fewer than the $routed routed signal nets"
}
