source [file join [file dirname [info script]] parasitics_procs.tcl]

set database $::env(PNR_DIR)/final.odb
set spef $::env(SPEF)
file mkdir [file dirname $spef]
read_db $database
set block [ord::get_db_block]

# A database without detailed routes would give a SPEF of empty nets.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$database holds no detailed routes"
}

# CUT RESISTANCE
# OpenRCX takes each via's resistance from the database, where the last stage's set_layer_rc has
# left its own values (the platform's RC file gives via3 0.38 ohm against the kit's 3.41). The
# kit's values are set again before extraction, as sign-off does.
set cut_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cuts [lef_cut_resistances $cut_lef]
dict for {name ohms} $cuts {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.partial

# OpenRCX only warns when it finds no wires, so the nets in the SPEF are counted.
if {![file exists $spef.partial]} {
  error "no SPEF written for $database"
}
set extracted 0
set file [open $spef.partial]
while {[gets $file line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr extracted
  }
}
close $file
if {$extracted < $routed} {
  error "$spef.partial holds $extracted nets, fewer than the $routed routed nets of $database"
}

set stamp [open $spef.source w]
puts $stamp "database $database md5 [md5_of $database]"
puts $stamp "cuts $cuts"
close $stamp
file rename -force $spef.partial $spef
puts "$::env(RC_CORNER): $extracted nets of $database extracted into $spef"
