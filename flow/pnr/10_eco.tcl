source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

# The stage starts from the route. A further ECO stage may set its own name, input, slew-repair
# options and number of rounds first and source this script; none is in the flow. The number of
# rounds is otherwise ECO_ROUNDS (pnr.mk, 2 unless given).
if {![info exists eco_stage]} {
  set eco_stage 10_eco
  set eco_input 9_route
  set eco_design_options {}
  set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
}
if {![string is integer -strict $eco_rounds] || $eco_rounds < 1} {
  error "ECO_ROUNDS is a whole number of rounds from 1, not $eco_rounds"
}
open_stage $pnr_dir/$eco_input.odb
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
    set ::last_spef($corner) $spef
  }
}

# EXTRACTED TIMING
extract ${eco_stage}_before $pnr_dir/$eco_input.odb
set before [timing_summary ${eco_stage}_before]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $electrical slew and capacitance violations before the round"

# CLOCK LEAVES (clock_leaves.tcl)
# The repairs leave clock nets alone, and the tree and global-route stages bound the leaves on
# estimates. After run N's route four hclk leaves of 5 to 9 sinks, about 270 um across, read
# 0.15 to 0.19 pF and 0.28 to 0.33 ns at ss, and 170 to 207 ps at tt in sign-off against its
# limit of 150 ps; every other leaf read at most 0.217 ns at ss. Sign-off's tt slews on the
# leaves were 1.58 to 1.63 times smaller than its ss ones, so a leaf over 0.225 ns at ss on the
# stage's extraction (about 141 ps at tt) is cut by place in a round that another round follows,
# which extracts the new leaves and repairs hold on them.
set eco_leaf_slew_limit 0.225
set leaves_slow [llength [slow_leaves $eco_leaf_slew_limit]]
puts "ECO: $leaves_slow clock leaves over $eco_leaf_slew_limit ns at the slow corner before the round"

# WIRE LOADS OF NEW NETS
proc load_new_nets {old_nets loaded_nets} {
  set capacitance_per_um [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e6}]
  set new_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $old_nets $name] || $name in $loaded_nets || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set_load [expr {2 * $length * $capacitance_per_um}] [get_nets $name]
    lappend new_nets $name
  }
  return $new_nets
}

# MACRO CROSSINGS (macro_crossings.tcl)
source [file join [file dirname [info script]] macro_crossings.tcl]

# ROUTER RUNS (router_runs.tcl)
source [file join [file dirname [info script]] router_runs.tcl]

# ECO ROUND
# Slew and capacitance are repaired first, then setup, then hold with delay cells alone. Only the
# nets whose pins were added, resized or moved lose their wires, so the router reroutes them alone
# and the rest of the layout stays as it was. A route whose violations all lie on nets across a
# macro gets the round too, with those nets guided around the macros. Any other route with
# violations gets the router's passes again first.
if {$eco_input eq "9_route"} {
  set route_report [open $report_dir/9_route.rpt]
  set route_text [read $route_report]
  close $route_report
  if {![regexp {router violations\s+([0-9]+)} $route_text -> route_violations] ||
      ![regexp {nets over the antenna ratio\s+([0-9]+)} $route_text -> route_antennas]} {
    error "the route stage's report gives no count of router violations or antenna nets"
  }
} else {
  set drc_file [open $report_dir/${eco_input}_drc.rpt]
  set route_violations [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  set route_antennas [check_antennas -report_file $report_dir/${eco_stage}_antennas_before.rpt]
}
set crossing {}
set others {}
if {$route_violations > 0} {
  set named [dict create]
  set drc_file [open $report_dir/${eco_input}_drc.rpt]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $drc_file]] {
    # The database keeps the escapes of a name's brackets; a plain name is looked up without.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "the router's report names net $name, which the database does not hold"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set named [$net getName] $net
    }
  }
  close $drc_file
  foreach net [macro_crossing_nets [dbu 7.0]] {
    if {[dict exists $named [$net getName]]} {
      lappend crossing $net
      dict unset named [$net getName]
    }
  }
  set others [dict keys $named]
  puts "ECO: $route_violations router violations, on [llength $crossing] nets across a macro and [llength $others] others"
}
# A route left with violations off the macro crossings gets one more run of the router's passes
# on the wiring as it stands, with the crossing nets guided around the macros first. The router
# keeps the existing wires and works where the markers are.
if {$route_violations > 0 && [llength $others] > 0} {
  puts "ECO: the router runs again for $route_violations violations, [llength $others] nets off the macro crossings"
  reroute_around_macros $crossing
  set crossing {}
  route_with_retries $report_dir/${eco_stage}_drc_continued.rpt
  set drc_file [open $report_dir/${eco_stage}_drc_continued.rpt]
  set route_violations [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  set route_antennas [check_antennas -report_file $report_dir/${eco_stage}_antennas_continued.rpt]
  puts "ECO: after the continued route, $route_violations router violations and $route_antennas nets over the antenna ratio"
  file copy -force $report_dir/${eco_stage}_drc_continued.rpt $report_dir/${eco_stage}_drc.rpt
}
# The rounds follow in any case: a round's own router passes, with the repairs and antenna diodes,
# are also the next try at violations left by the route. Run A stopped here with 54 violations at
# one macro corner, so neither its timing nor its 129 antenna nets were repaired.
file copy -force $report_dir/${eco_stage}_before_summary.rpt $report_dir/${eco_stage}_summary.rpt
set eco_round 0
set last_electrical [expr {$electrical + 1}]
while {$eco_round < $eco_rounds && ([llength $crossing] > 0 || $route_violations > 0 || $route_antennas > 0 || [dict get $before setup] < 0 ||
       [dict get $before hold] < 0 || ($electrical > 0 && $electrical < $last_electrical) ||
       ($leaves_slow > 0 && $eco_round + 1 < $eco_rounds))} {
  incr eco_round
  set last_electrical $electrical
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repairs read the extracted parasitics, in which the nets that a repair adds have no wire,
  # so a new buffer could be too weak for its wire (a buf_1 on 0.498 pF gave run L's worst
  # path, and no round followed to extract it). Each new net therefore gets a wire load from
  # its pins' bounding box at twice the half-perimeter, since global route laid such nets
  # through the band at 2 to 5 times it, and the repairs run again until they add no net.
  # Placement estimates would see those wires, but on a routed database this OpenROAD stops
  # every repair once they are in (EST-0104, inconsistent parasitics state).
  set old_nets [dict create]
  foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
  }
  set loaded_nets {}

  remove_fillers
  set_routing_layers -signal met1-met4 -clock met3-met4
  global_route -start_incremental
  set_dont_use [concat $tech_dont_use_cells $tech_cts_buffers $tech_cts_inverters]
  if {$leaves_slow > 0 && $eco_round < $eco_rounds} {
    set leaf_cuts [cut_slow_leaves $eco_leaf_slew_limit eco${eco_round}_split]
    set leaf_lines [list [format "clock leaves over %.3f ns at the slow corner on the extraction: %d" \
      $eco_leaf_slew_limit [llength $leaf_cuts]] [format "%-56s %5s %8s %6s" net loads "slew ns" groups]]
    foreach cut $leaf_cuts {
      lappend leaf_lines [format "%-56s %5d %8.3f %6d" {*}$cut]
    }
    write_report ${eco_stage}_leaf_cuts_$eco_round $leaf_lines
  }
  if {$electrical > 0} {
    repair_design {*}$eco_design_options
  }
  if {[dict get $before setup] < 0} {
    repair_timing -setup -repair_tns 100
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    set new_nets [load_new_nets $old_nets $loaded_nets]
    puts "ECO: round $eco_round, wire loads on [llength $new_nets] new nets (pass $pass)"
    if {[llength $new_nets] == 0} break
    lappend loaded_nets {*}$new_nets
    repair_design {*}$eco_design_options
    if {[dict get $before setup] < 0} {
      repair_timing -setup -repair_tns 100
    }
  }
  foreach name $loaded_nets {
    set_load 0 [get_nets $name]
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
  # The new and resized cells are legalized with their neighbours free to move. A round that
  # locked the unchanged cells on the CUGR route placed 153 cells up to 160 um from where the
  # repairs put them, and its router stalled near 4,000 violations; the same round without the
  # lock rerouted 826 nets and its router violations kept falling (609 after ten passes).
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
  # The incremental route may end with congestion. On run E's route the round's 216 rerouted
  # nets then took the router from 5,152 violations to 615 in three passes; ended without it,
  # from 8,838 to 3,630, and 1,574 after nine.
  global_route -end_incremental -allow_congestion
  reroute_around_macros $crossing
  route_with_retries $report_dir/${eco_stage}_drc.rpt
  # Violations left after the passes get the router's passes once more on the wiring as it
  # stands, as the route stage's last violations did before the rounds.
  set drc_file [open $report_dir/${eco_stage}_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  if {$drc_count > 0} {
    puts "ECO: round $eco_round, the router runs again for $drc_count violations"
    route_with_retries $report_dir/${eco_stage}_drc.rpt
  }

  # Rerouted long nets can break the antenna rule again, so antennas are repaired in every
  # round, also where the router left violations, and the repair is repeated while nets remain.
  # Each repair makes one iteration, as on the route stage's clean route.
  set diode [get_name [lindex [get_lib_cells */sky130_fd_sc_hd__diode_2] 0]]
  for {set round 1} {$round <= 4} {incr round} {
    set drc_file [open $report_dir/${eco_stage}_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    set antennas [check_antennas -report_file $report_dir/${eco_stage}_antennas_${eco_round}_$round.rpt]
    puts "ECO: antenna round $round, $antennas nets over the ratio, $drc_count router violations"
    if {$antennas == 0 || $round == 4} break
    # The round's global route may have ended with congestion, and without -allow_congestion
    # the repair's own incremental route leaves guides that the router refuses (DRT-0352).
    repair_antennas $diode -iterations 1 -ratio_margin 10 -allow_congestion
    route_with_retries $report_dir/${eco_stage}_drc.rpt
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

  write_db $pnr_dir/$eco_stage.odb.partial
  extract ${eco_stage}_$eco_round $pnr_dir/$eco_stage.odb.partial
  set before [timing_summary ${eco_stage}_$eco_round]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set leaves_slow [llength [slow_leaves $eco_leaf_slew_limit]]
  puts "ECO: after round $eco_round, $leaves_slow clock leaves over $eco_leaf_slew_limit ns at the slow corner"
  set route_antennas $antennas
  set crossing {}
  puts "ECO: after round $eco_round setup [dict get $before setup] ns, hold [dict get $before hold] ns, $electrical slew and capacitance violations"
  file copy -force $report_dir/${eco_stage}_${eco_round}_summary.rpt $report_dir/${eco_stage}_summary.rpt
  set route_violations $drc_count
  if {$drc_count > 0} {
    puts "ECO: the router left $drc_count violations after round $eco_round"
  }
}

# REPORTS
tee -quiet -file $report_dir/${eco_stage}_setup.rpt {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
tee -quiet -file $report_dir/${eco_stage}_hold.rpt {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3
}
tee -quiet -file $report_dir/${eco_stage}_area.rpt {report_design_area}
tee -quiet -append -file $report_dir/${eco_stage}_area.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage $eco_stage
