read_db $::env(HANDOFF_ODB)

# Well taps and fillers have no function and no Liberty cell, so the netlist for timing and
# simulation leaves them out. The netlist with supplies keeps every instance for LVS.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical_only [$master getName] 1
  }
}
puts "left out of $::env(NETLIST): [lsort [dict keys $physical_only]]"

write_verilog -remove_cells [dict keys $physical_only] $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
