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
# The router writes its violations after every pass (9_first_route_drc.rpt-N.rpt), so that passes
# that run long on few violations can be located; run G's passes 10 to 15 took 16 to 21
# minutes each on one thread, and the router reports only at its end.
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates \
  -output_drc $report_dir/9_first_route_drc.rpt -drc_report_iter_step 1 -verbose 1

write_stage 9_first_route
