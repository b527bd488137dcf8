source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] router_runs.tcl]

open_stage $pnr_dir/9_route_wires.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_FILE)
set_routing_layers -signal met1-met4 -clock met3-met4

# ANTENNAS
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
# The repair takes the wires off each net that gets a diode and lays new guides for it. The
# router then keeps every other net's wires as they are and routes those nets between them. On
# the mouth corner trial's clean route (143 nets over the ratio, 163 repaired) that left 3,004
# violations from the 19th pass to the 64th, nearly all on the repaired nets, and passes of no
# time: the router did not reopen the wires it had found (runs/antenna_session.rst). Restoring
# the nets' old guides changed nothing (2,693 left). So after a repair every signal net loses its
# wires, keeps its guides, which the router saved as it routed, and is routed again from them,
# as in the route stage's own detailed route.
if {$violations > 0 && $drc_count == 0} {
  repair_antennas $diode -iterations 1 -ratio_margin 10
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "antenna repair: $cleared nets lose their wires and are routed again from their guides"
  route_with_retries $report_dir/9_route_drc.rpt
}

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
