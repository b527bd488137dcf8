source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/9_route.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_FILE)
set block [ord::get_db_block]

proc timing_summary {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  write_report ${stage}_summary [list \
    [format "%-32s %10.3f ns" "setup WNS, slow corner" [dict get $figures setup]] \
    [format "%-32s %10.3f ns" "setup TNS, slow corner" [dict get $figures setup_total]] \
    [format "%-32s %10.3f ns" "hold WNS, fast corner" [dict get $figures hold]] \
    [format "%-32s %10.3f ns" "hold TNS, fast corner" [dict get $figures hold_total]]]
  return $figures
}

# The kit's OpenRCX rules, max for the slow corner and min for the fast one. Each corner is
# extracted in a session of its own from the database on disk, as the hand-off views are.
set extract_script [file join [file dirname [info script]] .. handoff extract.tcl]
proc extract {stage odb} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max fast min} {
    set spef $::pnr_dir/${stage}_$corner.spef
    exec env HANDOFF_ODB=$odb RC_CORNER=$rules RCX_RULES=$rules_dir/rules.openrcx.sky130A.$rules.calibre \
      SPEF=$spef openroad -exit -no_init -threads [sta::thread_count] -log $::pnr_dir/logs/${stage}_$corner.log \
      $::extract_script >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}

# EXTRACTED TIMING
extract 10_eco_before $pnr_dir/9_route.odb
set before [timing_summary 10_eco_before]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $electrical slew and capacitance violations before the round"

# ECO ROUND
# Slew and capacitance are repaired first, then setup, then hold with delay cells alone. Only the
# nets whose pins were added, resized or moved lose their wires, so the router reroutes them alone
# and the rest of the layout stays as it was. A route that the router left with violations gets
# no round, since rerouting then reopens the whole design.
set route_report [open $report_dir/9_route.rpt]
regexp {router violations\s+([0-9]+)} [read $route_report] -> route_violations
close $route_report
if {![info exists route_violations]} {
  error "the route stage's report gives no count of router violations"
}
if {$route_violations > 0} {
  puts "ECO: no round, the route has $route_violations router violations"
  file copy -force $report_dir/10_eco_before_summary.rpt $report_dir/10_eco_summary.rpt
} elseif {[dict get $before setup] < 0 || [dict get $before hold] < 0 || $electrical > 0} {
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  set_routing_layers -signal met1-met4 -clock met3-met4
  global_route -start_incremental
  set_dont_use [concat $tech_dont_use_cells $tech_cts_buffers $tech_cts_inverters]
  if {$electrical > 0} {
    repair_design
  }
  if {[dict get $before setup] < 0} {
    repair_timing -setup -repair_tns 100
  }
  if {[dict get $before hold] < 0} {
    set hold_barred {}
    foreach cell [get_lib_cells -filter "is_buffer==1" */*] {
      if {[get_name $cell] ni $tech_hold_cells} {
        lappend hold_barred $cell
      }
    }
    set_dont_use $hold_barred
    repair_timing -hold -hold_margin 0.02
    unset_dont_use $hold_barred
    set_dont_use [concat $tech_dont_use_cells $tech_cts_buffers $tech_cts_inverters]
  }
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates \
    -output_drc $report_dir/10_eco_drc.rpt -verbose 1

  # Rerouted long nets can break the antenna rule again, so the antenna round is repeated while
  # the route stays clean.
  set diode [get_name [lindex [get_lib_cells */sky130_fd_sc_hd__diode_2] 0]]
  for {set round 1} {$round <= 3} {incr round} {
    set drc_file [open $report_dir/10_eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    set antennas [check_antennas -report_file $report_dir/10_eco_antennas_$round.rpt]
    puts "ECO: antenna round $round, $antennas nets over the ratio, $drc_count router violations"
    if {$antennas == 0 || $drc_count > 0} break
    repair_antennas $diode -iterations 5 -ratio_margin 10
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates \
      -output_drc $report_dir/10_eco_drc.rpt -verbose 1
  }

  set fill_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} {
        lappend fill_cells [$master getName]
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  write_db $pnr_dir/10_eco.odb.partial
  extract 10_eco $pnr_dir/10_eco.odb.partial
  timing_summary 10_eco
} else {
  file copy -force $report_dir/10_eco_before_summary.rpt $report_dir/10_eco_summary.rpt
}

# REPORTS
tee -quiet -file $report_dir/10_eco_setup.rpt {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
tee -quiet -file $report_dir/10_eco_hold.rpt {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3
}
tee -quiet -file $report_dir/10_eco_area.rpt {report_design_area}
tee -quiet -append -file $report_dir/10_eco_area.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage 10_eco
