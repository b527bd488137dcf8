read_db $::env(HANDOFF_ODB)

# Every layer that the block uses is blocked over the whole outline, so that nothing at the
# top level routes through the macro strips or the grid.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
