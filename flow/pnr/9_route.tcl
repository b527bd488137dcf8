source [file join [file dirname [info script]] procs.tcl]

# The antenna repair, its router passes, the clear steps and the fill run in sessions of their
# own, on the database as written. In the session of the first route, one repair iteration on
# run E's clean route reopened 11,351 router violations; from the database on disk the same
# 251 diodes reopened 4,166, and the route was clean again after 13 passes. While the router
# leaves violations, a clear step takes the wires off the nets that they name and routes again,
# each in a new session: on the stalled antenna route such a round went from 21,019 violations
# to 617 in 8 passes from the database on disk, and from 24,085 to 3,524 in the session that had
# stalled (runs/antenna_session.rst). The repair runs only on a clean route, so clear steps
# come first when the first route left violations. All steps work on 9_route_antennas.odb,
# and the finish step adds the fill and writes the stage.
proc antenna_step {step log} {
  exec env ANTENNA_STEP=$step openroad -exit -no_init -threads [sta::thread_count] \
    -log $::pnr_dir/logs/$log.log [file join $::script_dir 9_antennas.tcl] >@ stdout 2>@ stderr
}

proc violations {} {
  set file [open $::report_dir/9_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc clear_rounds {name} {
  for {set round 1} {$round <= 3} {incr round} {
    set count [violations]
    if {$count == 0} return
    puts "route: $count violations, clear step $round $name"
    antenna_step clear 9_route_clear_${name}_$round
  }
}

set script_dir [file dirname [info script]]
file copy -force $pnr_dir/9_first_route.odb $pnr_dir/9_route_antennas.odb
file copy -force $report_dir/9_first_route_drc.rpt $report_dir/9_route_drc.rpt
clear_rounds before_repair
antenna_step repair 9_route_antennas
clear_rounds after_repair
antenna_step finish 9_route_finish
