read_db $::env(HANDOFF_ODB)

write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PG_NETLIST)
