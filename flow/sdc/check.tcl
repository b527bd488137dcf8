source build/tech/setup.tcl

set mode $::env(SDC_MODE)
set sdc [expr {[info exists ::env(SDC_CHECK_FILE)] ? $::env(SDC_CHECK_FILE) : "flow/sdc/mtd_$mode.sdc"}]
set netlist [expr {[info exists ::env(SDC_CHECK_NETLIST)] ? $::env(SDC_CHECK_NETLIST) : "build/synth/mtd.v"}]
set out build/synth/sdc_check
set problems {}

read_lef $tech_lef
read_lef $tech_cell_lef
read_lef $tech_sram_lef
foreach lib $tech_slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design mtd

# EXCEPTIONS AS WRITTEN
# Each path exception and case analysis is recorded on its way in, so that what it names can
# be looked up afterwards.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis} {
  rename ::$command ::sdc_check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    global exceptions
    lappend exceptions [list COMMAND [info script] $args]
    set call [linsert $args 0 ::sdc_check_COMMAND]
    uplevel 1 $call
  }]
}

proc path_filters {words} {
  set filters {}
  foreach {word} $words {
    if {[info exists key]} {
      lappend filters $key $word
      unset key
    } elseif {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      set key $word
    }
  }
  return $filters
}

proc warnings_in {text} {
  return [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|[Ww]arning:|[Ee]rror:}]
}

# READ
puts "reading $sdc on $netlist"
if {[catch {tee -quiet -variable read_log "source $sdc"} message]} {
  puts $read_log
  lappend problems "$sdc stops: $message"
} else {
  puts $read_log
  foreach line [warnings_in $read_log] {
    lappend problems "while reading: $line"
  }
}

# EXCEPTIONS MATCH PATHS
foreach exception $exceptions {
  lassign $exception command file words
  if {$command eq "set_case_analysis"} {
    continue
  }
  set filters [path_filters $words]
  if {[catch {llength [find_timing_paths -path_delay max {*}$filters -group_path_count 1]} found]} {
    set found 0
  }
  puts [format "%-20s %-28s %s" $command [file tail $file] [expr {$found ? "matches paths" : "MATCHES NO PATH"}]]
  if {!$found} {
    lappend problems "$command in [file tail $file] matches no path: [string range $words 0 120]"
  }
}

# SETUP
tee -quiet -variable setup_log {check_setup -verbose}
puts $setup_log

# Clock ports, ports held by case analysis and asynchronous inputs bounded by set_max_delay
# need no input delay.
set excused {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend excused [get_full_name $source]
  }
}
foreach exception $exceptions {
  lassign $exception command file words
  if {$command eq "set_case_analysis"} {
    set objects [lindex $words end]
  } elseif {$command eq "set_max_delay"} {
    set objects [dict get [concat {-from {}} [path_filters $words]] -from]
  } else {
    continue
  }
  foreach object $objects {
    if {[catch {get_full_name $object} name] == 0 && [get_ports -quiet $name] ne ""} {
      lappend excused $name
    }
  }
}

set section ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {[string match "input port* missing set_input_delay" $section] && $name in $excused} {
    continue
  }
  lappend problems "check_setup: $section: $name"
}

# WORST SETUP PATHS, IDEAL CLOCKS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $out/${mode}_setup.rpt
report_checks -path_delay max -group_path_count 40 -format end > $out/${mode}_setup_ends.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

set groups {}
set file [open $out/${mode}_setup_ends.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {group (.+)$} $line -> group]} {
    set pending $group
  } elseif {[info exists pending] && [regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack]} {
    lappend groups "$pending $slack"
    unset pending
  }
}
close $file

set path_exceptions [llength [lsearch -all -not -index 0 $exceptions set_case_analysis]]

# AFTER THE CLOCK TREE
# The flow sources the SDC again once the tree is built. Do the same here with propagated
# clocks, so that the reference pins of at_mean_arrival are exercised.
set ::clock_tree_built 1
if {[catch {tee -quiet -variable again_log "source $sdc"} message]} {
  puts $again_log
  lappend problems "$sdc stops when sourced after the tree: $message"
} else {
  puts $again_log
  foreach line [warnings_in $again_log] {
    lappend problems "after the tree: $line"
  }
}

# RESULT
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
foreach problem $problems {
  puts "PROBLEM $problem"
}
puts [format "SDC CHECK %s %s: %d path exceptions, %d problems, worst setup slack %.3f ns, total %.3f ns at ss, ideal clocks" \
  $mode $verdict $path_exceptions [llength $problems] [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
puts "worst setup slack by path group (ns): [join $groups {, }]"
if {[llength $problems]} {
  exit 1
}
