source $::env(TECH_SETUP)
read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# DEF FOR STREAMING
file mkdir $::env(STREAM_DIR)
set def $::env(STREAM_DIR)/$design.def
write_def $def

# MERGE WITH CELL LAYOUTS
set status [catch {
  exec $::env(PYTHON_EXE) [file join [file dirname [info script]] stream.py] \
    --def $def --top $design --tech $::env(KLAYOUT_TECH) \
    --lef $tech_lef $tech_cell_lef $tech_sram_lef \
    --gds $::env(CELL_GDS) $tech_sram_gds \
    --out $::env(GDS) 2>@1
} output]
puts $output
if {$status} {
  error "streaming $def failed"
}
