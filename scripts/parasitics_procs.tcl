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
