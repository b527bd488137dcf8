source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_FILE)
set block [ord::get_db_block]

# DETAILED ROUTE
set_routing_layers -signal met1-met4 -clock met1-met4
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates \
  -output_drc $report_dir/9_route_drc.rpt -verbose 1

# ANTENNAS
# The repair round reroutes the nets that got diodes, and what it leaves is reported.
set diode [get_name [lindex [get_lib_cells */sky130_fd_sc_hd__diode_2] 0]]
for {set round 1} {$round <= 1} {incr round} {
  set violations [check_antennas -report_file $report_dir/9_route_antennas_$round.rpt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas $diode -iterations 5 -ratio_margin 10
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates \
    -output_drc $report_dir/9_route_drc.rpt -verbose 1
}

if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}

# FILL
# Only plain fill goes in after routing, because decap cells can break spacing to the wires.
set fill_cells [lmap cell [get_lib_cells */sky130_fd_sc_hd__fill_*] {get_name $cell}]
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
set drc_count 0
if {[file exists $report_dir/9_route_drc.rpt]} {
  set file [open $report_dir/9_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
set antenna_count [check_antennas -report_file $report_dir/9_route_antennas.rpt]
write_report 9_route [list \
  [format "%-32s %10d" "router violations" $drc_count] \
  [format "%-32s %10d" "nets over the antenna ratio" $antenna_count]]

write_stage 9_route
