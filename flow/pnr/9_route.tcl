source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_FILE)
set block [ord::get_db_block]

# MACRO CROSSINGS
# Global route can leave a net across a macro. In the mouth corner trial four nets
# (sram_wr_data[8], [16], [21] and [41]) kept met3 guides across u_sram_s0_b0 and
# u_sram_s1_b0, and from pass 26 on they were in 345 of 356 and then 125 of 128 of the router's
# violations, shorts to the macros' obstructions (runs/mouth_corners.rst). Such nets get guides
# around the macros before the first pass, as in the ECO stage.
source [file join [file dirname [info script]] macro_crossings.tcl]
set crossing [macro_crossing_nets [dbu 7.0]]
puts "route: [llength $crossing] nets across a macro at global route"
reroute_around_macros $crossing
if {[llength [macro_crossing_nets [dbu 7.0]]] > 0} {
  error "nets still cross a macro after their guides were laid around the macros"
}

# DETAILED ROUTE
set_routing_layers -signal met1-met4 -clock met3-met4
# The router writes its violations after every pass (9_route_drc.rpt-N.rpt), so that passes
# that run long on few violations can be located; run G's passes 10 to 15 took 16 to 21
# minutes each on one thread, and the router reports only at its end.
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates \
  -output_drc $report_dir/9_route_drc.rpt -drc_report_iter_step 1 -verbose 1

# The routed database is kept before the later steps, so that a fault there loses no routing.
write_db $pnr_dir/9_route_wires.odb

# The antenna repair, its router passes and the fill run in sessions of their own, on the
# database as written. In this session, after the router, one repair iteration on run E's
# clean route reopened 11,351 router violations; from the database on disk the same 251
# diodes reopened 4,166, and the route was clean again after 13 passes. The repair step writes
# 9_route_antennas.odb. While the router leaves violations, a clear step takes the wires off the
# nets that they name and routes again, up to three times, each in a new session: on the stalled
# antenna route such a round went from 21,019 violations to 617 in 8 passes from the database on
# disk, and from 24,085 to 3,524 in the session that had stalled (runs/antenna_session.rst).
# The finish step adds the fill and writes the stage.
proc antenna_step {step log} {
  exec env ANTENNA_STEP=$step openroad -exit -no_init -threads [sta::thread_count] \
    -log $::pnr_dir/logs/$log.log [file join $::script_dir 9_antennas.tcl] >@ stdout 2>@ stderr
}
set script_dir [file dirname [info script]]
antenna_step repair 9_route_antennas
for {set round 1} {$round <= 3} {incr round} {
  set file [open $report_dir/9_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  if {$count == 0} break
  puts "route: $count violations after the antenna repair's router run, clear step $round"
  antenna_step clear 9_route_clear_$round
}
antenna_step finish 9_route_finish

