source $::env(TECH_SETUP)

# Both corners are loaded, so that each port budget refers to a register that lies near the mean
# clock arrival at the slow and at the fast corner.
read_db $::env(HANDOFF_ODB)
define_corners slow fast
foreach lib $tech_slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $tech_fast_libs {
  read_liberty -corner fast $lib
}

# PARASITICS
switch $::env(HANDOFF_PARASITICS) {
  extracted {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
  }
  placement {
    source $::env(RC_FILE)
    estimate_parasitics -placement
  }
  default {
    error "HANDOFF_PARASITICS is extracted or placement, not $::env(HANDOFF_PARASITICS)"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
