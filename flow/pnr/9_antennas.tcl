source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] router_runs.tcl]

# The session makes one step of the route stage's antenna session (9_route.tcl runs them in
# turn, each in a session of its own from the database on disk): repair, clear or finish.
set step $::env(ANTENNA_STEP)
if {$step ni {repair clear finish}} {
  error "ANTENNA_STEP is repair, clear or finish, not $step"
}
open_stage $pnr_dir/9_route_antennas.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_FILE)
set_routing_layers -signal met1-met4 -clock met3-met4

if {$step eq "repair"} {
  # REPAIR
  # A repair round reroutes the nets that got diodes. On a route that still has violations the
  # router then reopens the whole design, so the round runs only on a clean route.
  set drc_file [open $report_dir/9_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  set diode [get_name [lindex [get_lib_cells */sky130_fd_sc_hd__diode_2] 0]]
  set violations [check_antennas -report_file $report_dir/9_route_antennas_1.rpt]
  puts "antenna check: $violations nets over the ratio, $drc_count router violations"
  # On a detailed route the repair makes one iteration. On run E's clean route, five iterations
  # added 266 diodes and 7 jumpers and legalized all 68,209 cells, which reopened 11,409 router
  # violations. One iteration put 251 diodes on the same nets, moved no cell and reopened 4,166.
  #
  # The repair takes the wires off each net that gets a diode and lays new guides for it, and the
  # router routes those nets between the other nets' wires. On the mouth corner trial's clean route
  # (143 nets over the ratio, 163 repaired) that stalled at 3,004 violations. Routing the whole
  # design again after the repair ended clean, but as a new route with 95 other nets over the
  # ratio (runs/antenna_session.rst), so only the repaired nets move here, and a stall is cleared
  # by the clear step.
  if {$violations > 0 && $drc_count == 0} {
    repair_antennas $diode -iterations 1 -ratio_margin 10
    route_with_retries $report_dir/9_route_drc.rpt
  }
  write_db $pnr_dir/9_route_antennas.odb
  exit
}

# CLEAR
# A route with violations left: the nets that they name lose their wires too, and the router runs
# again. On the stalled route above, written to disk and read in a new session, the 1,390 nets
# that its violations named went from 21,019 violations after the first pass to none after the
# 24th. The same round in the session that had stalled went from 24,085 to 3,524 in 8 passes.
if {$step eq "clear"} {
  clear_named_nets $report_dir/9_route_drc.rpt
  route_with_retries $report_dir/9_route_drc.rpt
  write_db $pnr_dir/9_route_antennas.odb
  exit
}

# FINISH
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}

# FILL
# Only plain fill goes in after routing, because decap cells can break spacing to the wires.
# Fill cells have no Liberty view, so they are found among the LEF masters.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
if {[llength $fill_cells] == 0} {
  error "no sky130_fd_sc_hd fill cells among the LEF masters"
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
set file [open $report_dir/9_route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $file]]
close $file
set antenna_count [check_antennas -report_file $report_dir/9_route_antennas.rpt]
write_report 9_route [list \
  [format "%-32s %10d" "router violations" $drc_count] \
  [format "%-32s %10d" "nets over the antenna ratio" $antenna_count]]

write_stage 9_route
