source $::env(TECH_SETUP)
set corner $::env(CORNER)

# Each corner is written in a session of its own. With several corners loaded, the fast model
# gets the slow corner's clock-to-output delays, which hides hold misses at the top level.
read_db $::env(HANDOFF_ODB)
foreach lib [set tech_${corner}_libs] {
  read_liberty $lib
}

# PARASITICS
switch $::env(HANDOFF_PARASITICS) {
  extracted {
    read_spef $::env(SPEF)
  }
  placement {
    source $::env(RC_FILE)
    estimate_parasitics -placement
  }
  default {
    error "HANDOFF_PARASITICS is extracted or placement, not $::env(HANDOFF_PARASITICS)"
  }
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model is written from a copy of the mode's constraints without set_driving_cell, since the
# driving cell's delay would otherwise be counted into every input arc.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell\M.*\\$} $constraints]} {
  error "a set_driving_cell in $::env(SDC) runs on to the next line"
}
set model_sdc $::env(WORK_DIR)/[file rootname [file tail $::env(SDC)]]_${corner}_model.sdc
file mkdir $::env(WORK_DIR)
set file [open $model_sdc w]
puts -nonewline $file [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints ""]
close $file

set ::clock_tree_built 1
read_sdc $model_sdc

# TIMING MODEL
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] \
  -cell_name [[ord::get_db_block] getName] $::env(LIB)
