read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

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
