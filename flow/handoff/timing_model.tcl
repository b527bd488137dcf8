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

# SUPPLY PINS
# The model writer lists the supply ports as plain input pins, which a netlist without
# supplies leaves unconnected. They are rewritten as pg_pin groups at the corner's voltage.
set file [open $::env(LIB)]
set model [read $file]
close $file
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> voltage]} {
  error "no nom_voltage in $::env(LIB)"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      set level $voltage
    }
    GROUND {
      set type primary_ground
      set level 0
    }
    default continue
  }
  set pin_group [format {pin\("%s"\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*[0-9.]+\s*;\s*\}} $name]
  set pg_group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {[regsub $pin_group $model $pg_group model] != 1} {
    error "$::env(LIB) has no plain input pin $name to turn into a pg_pin"
  }
  append voltage_maps "  voltage_map ($name, $level);\n"
}
if {$voltage_maps eq ""} {
  error "[[ord::get_db_block] getName] has no supply port"
}
regsub -line {^\s*nom_voltage\s*:.*$} $model "&\n$voltage_maps" model
set file [open $::env(LIB) w]
puts -nonewline $file $model
close $file
