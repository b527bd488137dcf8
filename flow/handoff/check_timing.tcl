source $::env(TECH_SETUP)
set corner $::env(CORNER)

# Runs one read and stops on any warning or error that it printed, since OpenSTA only warns
# about a name that it cannot find.
proc read_clean {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "[join $args]: $result"
  }
  set faults [regexp -all -inline -line -nocase {^.*\m(?:warning|error)\M.*$} $log]
  if {[llength $faults] > 0} {
    error "[join $args]:\n[join [lrange $faults 0 19] \n]"
  }
}

proc load_count {driver} {
  set loads 0
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

# LIBRARIES AND NETLIST
foreach lib [set tech_${corner}_libs] {
  read_clean read_liberty $lib
}
read_clean read_verilog $::env(NETLIST)
read_clean link_design -no_black_boxes mtd

# PARASITICS
switch $::env(PARASITICS) {
  extracted {
    set spef $::env(SPEF)
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
      error "$spef has no *DESIGN line in its header"
    }
    if {$design ne "mtd"} {
      error "$spef is of design $design, not mtd"
    }
    read_clean read_spef $spef

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set counts [dict create]
    set section ""
    set unannotated {}
    set partial_drivers {}
    set partial_loads {}
    set unparsed {}
    foreach line [split $report \n] {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts partial $count
      } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend unannotated $name
      } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial_drivers $name
      } elseif {[llength $partial_drivers] > 0 && [regexp {^  (\S+)$} $line -> name]} {
        lappend partial_loads "[lindex $partial_drivers end] to $name"
      } elseif {$line ne ""} {
        lappend unparsed $line
      }
    }
    if {[llength $unparsed] > 0} {
      error "report_parasitic_annotation printed lines that the check does not know:\n[join [lrange $unparsed 0 19] \n]"
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
      error "report_parasitic_annotation printed no driver counts:\n$report"
    }
    if {[llength $unannotated] != [dict get $counts unannotated]
        || [llength $partial_drivers] != [dict get $counts partial]} {
      error "report_parasitic_annotation counted [dict get $counts unannotated] and [dict get $counts partial] drivers but listed [llength $unannotated] and [llength $partial_drivers]"
    }

    # A driver without a load (an unused input port, the idle output of a tie cell or of a
    # macro's write port) has no wire to extract. Every other driver must be in the SPEF.
    set unloaded 0
    set missing {}
    foreach name $unannotated {
      set driver [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {$driver eq "" && $port ne ""} {
        set driver [sta::get_port_pin $port]
      }
      if {$driver eq ""} {
        error "report_parasitic_annotation names a driver $name that the netlist does not have"
      }
      if {[load_count $driver] == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    puts "annotation of $spef: [dict get $counts unannotated] drivers not in it ($unloaded without a load), [dict get $counts partial] with some loads not in it"
    if {[llength $missing] > 0 || [llength $partial_drivers] > 0} {
      set listed [concat [lrange $missing 0 19] [lrange $partial_loads 0 19]]
      error "$spef leaves [llength $missing] driven nets unannotated and [llength $partial_drivers] partly annotated:\n[join $listed \n]"
    }
  }
  placement {
    puts "no SPEF: the views of a database with placement parasitics have none"
  }
  default {
    error "PARASITICS is extracted or placement, not $::env(PARASITICS)"
  }
}

# CONSTRAINTS AND ONE PATH
read_clean read_sdc $::env(SDC)
sta::redirect_string_begin
report_checks
set paths [sta::redirect_string_end]
puts $paths
if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
  error "report_checks found no constrained path"
}
puts "TIMING PASS: $corner corner, [file tail $::env(SDC)], parasitics $::env(PARASITICS)"
