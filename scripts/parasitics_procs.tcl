proc md5_of {file} {
  return [lindex [exec md5sum $file] 0]
}

# The extraction writes the checksum of its database beside the SPEF, so that a SPEF of another
# database, or of an older build of this one, is refused.
proc check_spef_source {database spef} {
  foreach file [list $database $spef $spef.source] {
    if {![file exists $file]} {
      error "$file does not exist"
    }
  }
  set stamp [open $spef.source]
  set line [gets $stamp]
  close $stamp
  if {![regexp {^database (\S+) md5 ([0-9a-f]{32})$} $line -> source sum]} {
    error "$spef.source does not name a database and its checksum: '$line'"
  }
  if {$sum ne [md5_of $database]} {
    error "$spef was extracted from $source (md5 $sum), not from $database as it is now"
  }
}

# The slow corner takes the maximum RC and the fast corner the minimum. A SPEF name that the
# netlist lacks is only a warning in OpenSTA, so the log is read back.
proc read_extracted {database} {
  foreach {scene spef} [list slow $::env(SPEF_MAX) fast $::env(SPEF_MIN)] {
    check_spef_source $database $spef
    tee -variable log [list read_spef -corner $scene $spef]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|[Ww]arning:|[Ee]rror:|not found).*$} $log]
    if {[llength $faults] > 0} {
      error "read_spef $spef:\n[join [lrange $faults 0 19] \n]"
    }
  }
}

# The resistance of each cut layer of the database, in ohms, as a technology LEF states it.
proc lef_cut_resistances {lef} {
  set file [open $lef]
  set stated [dict create]
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set stated $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  set resistances [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $stated $name]} {
      error "$lef gives no resistance for the cut layer $name"
    }
    dict set resistances $name [dict get $stated $name]
  }
  return $resistances
}
