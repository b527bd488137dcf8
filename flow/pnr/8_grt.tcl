source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/7_cts.odb
source $::env(RC_FILE)
set_dont_use [concat $tech_dont_use_cells $tech_cts_buffers $tech_cts_inverters]
set block [ord::get_db_block]

proc timing_summary {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  write_report ${stage}_summary [list \
    [format "%-32s %10.3f ns" "setup WNS, slow corner" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    [format "%-32s %10.3f ns" "setup TNS, slow corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    [format "%-32s %10.3f ns" "hold WNS, fast corner" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
    [format "%-32s %10.3f ns" "hold TNS, fast corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]]
}

foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[regexp {__conb_} [$master getName]]} {
    set_placement_padding -masters [$master getName] -left 1 -right 1
  }
}

# GLOBAL ROUTE
# met1 and met2 keep close to half their tracks for the rails and pin access, so that the overflow
# shows what the detailed router can place. With a fifth kept, global route planned more met1 and
# met2 wiring than the router could place, and it stalled at 84,000 violations.
set adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set_routing_layers -signal met1-met4 -clock met3-met4
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router is CUGR, and the tenth of the nets with the least slack (placement parasitics,
# propagated clocks) go first. FastRoute, the default, left an overflow of 785 on the 35%
# floorplan, laid nets of 667 um between pins over 4 mm around the band's west mouth (-7.085 ns
# before repair, -0.524 after), and with the same tenth first still 708 (+0.009 ns after repair).
# CUGR alone left 10 (+0.104 ns), and with the tenth first none (+0.182 ns); runs/cugr.rst.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
global_route -use_cugr -critical_nets_percentage 10 -congestion_iterations 50 \
  -congestion_report_file $report_dir/8_grt_congestion_initial.rpt -allow_congestion

# PROPAGATED CLOCKS
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
timing_summary 8_grt_before

# Hold repair with delay cells alone: every other buffer is barred for the pass.
proc repair_hold {} {
  set hold_barred {}
  foreach cell [get_lib_cells -filter "is_buffer==1" */*] {
    if {[get_name $cell] ni $::tech_hold_cells} {
      lappend hold_barred $cell
    }
  }
  set before_hold [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before_hold [$inst getName] 1
  }
  set_dont_use $hold_barred
  repair_timing -hold -hold_margin 0.05
  unset_dont_use $hold_barred
  set_dont_use [concat $::tech_dont_use_cells $::tech_cts_buffers $::tech_cts_inverters]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before_hold [$inst getName]] && [[$inst getMaster] getName] ni $::tech_hold_cells} {
      error "hold repair inserted [$inst getName], a [[$inst getMaster] getName] and not a delay cell"
    }
  }
}

proc legalize_and_route {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

proc slack_line {step} {
  set line [format "%-40s setup %7.3f ns, hold %7.3f ns" $step \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  lappend ::step_lines $line
  puts $line
}
set step_lines {}

# INCREMENTAL REPAIR
repair_design
legalize_and_route
slack_line "design repair"

# Setup is repaired to the plan's global-route WNS of +0.25 ns (section Stage margins) with 0.10 ns
# to spare, which also holds the loss from the tree stage's +0.6 within its margin of 0.30 ns.
set setup_margin 0.35
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold
legalize_and_route
slack_line "setup and hold repair"

# ANTENNAS
# Diodes alone. With jumpers as well, the repair rerouted some 500 nets through other layers and
# took setup on the global-route estimate from +0.108 to -0.462 ns on run N's tree (an inv_1 left
# driving 0.118 pF at 1.43 ns) and from +0.373 to -0.002 ns on the tree with its setup margin;
# with diodes alone the latter lost 0.044 ns. No repair can follow it here: after the antenna
# repair repair_timing and repair_design stop (EST-0104, inconsistent parasitics state).
set diode [get_name [lindex [get_lib_cells */sky130_fd_sc_hd__diode_2] 0]]
repair_antennas $diode -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
legalize_and_route
slack_line "antenna repair"
write_report 8_grt_steps $step_lines
check_antennas -report_file $report_dir/8_grt_antennas.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
timing_summary 8_grt
tee -quiet -file $report_dir/8_grt_clocks.rpt {report_clock_skew -setup -digits 3}
tee -quiet -append -file $report_dir/8_grt_clocks.rpt {report_clock_skew -hold -digits 3}
tee -quiet -append -file $report_dir/8_grt_clocks.rpt {report_clock_latency -digits 3}

# Latency of every register and macro clock pin, midway between early and late.
set latency_lines [list [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]]
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set groups [dict create registers {} macros {}]
    dict for {pin corners} $pins {
      set group [expr {[regexp {u_macro/clk[01]$} [get_full_name $pin]] ? "macros" : "registers"}]
      dict lappend groups $group [expr {[dict get $corners $corner] * 1e9}]
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend latency_lines [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $group [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
}
write_report 8_grt_latency $latency_lines

# CLOCK PIN SLEW
# The worst register, gate and macro clock pins at ss on the global-route estimate, and the leaf
# nets over the tree stage's bounds (LEAF LOAD in 7_cts.tcl).
set leaf_load_limit 0.120
set leaf_slew_limit 0.210
set clock_cells [concat $tech_cts_buffers $tech_cts_inverters]
set clock_pins {}
set leaf_nets {}
set pending [lmap port {clk_core hclk} {[$block findBTerm $port] getNet}]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  set driver ""
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    # Antenna diodes load the net but are no clock pins.
    if {[regexp {__diode_} $master]} continue
    set output NULL
    if {$master in $clock_cells} {
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    } else {
      lappend clock_pins $iterm
      set leaf 1
      if {[regexp {__s?dlclkp_} $master]} {
        set output [$inst findITerm GCLK]
      }
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  if {$leaf && $driver ne "" && [regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    lappend leaf_nets [list $net $driver]
  }
}

proc pin_slew {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
}

set pin_slews {}
foreach iterm $clock_pins {
  set slew [pin_slew $iterm]
  if {$slew ne ""} {
    lappend pin_slews [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slew [[$iterm getNet] getName]]
  }
}
set pin_slews [lsort -real -decreasing -index 1 $pin_slews]
set over 0
foreach entry $pin_slews {
  if {[lindex $entry 1] > $leaf_slew_limit} {
    incr over
  }
}
set slew_lines [list [format "clock pins %d, over %.3f ns at the slow corner %d" [llength $pin_slews] $leaf_slew_limit $over] "" \
  [format "%-64s %8s %s" pin "slew ns" net]]
foreach entry [lrange $pin_slews 0 19] {
  lassign $entry name slew net
  lappend slew_lines [format "%-64s %8.3f %s" $name $slew $net]
}
lappend slew_lines "" [format "leaf nets over %.3f pF or %.3f ns" $leaf_load_limit $leaf_slew_limit] \
  [format "%-56s %5s %8s %8s" net loads "load pF" "slew ns"]
foreach entry $leaf_nets {
  lassign $entry net driver
  set sta_net [get_nets -of_objects [sta::find_pin [$driver getName]/X]]
  set load [expr {[$sta_net capacitance [sta::find_scene slow] max] * 1e12}]
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set value [pin_slew $iterm]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  if {$load > $leaf_load_limit || $slew > $leaf_slew_limit} {
    lappend slew_lines [format "%-56s %5d %8.4f %8.3f" [$net getName] [expr {[llength [$net getITerms]] - 1}] $load $slew]
  }
}
write_report 8_grt_clock_slew $slew_lines
tee -quiet -file $report_dir/8_grt_setup.rpt {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
tee -quiet -file $report_dir/8_grt_hold.rpt {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3
}
tee -quiet -file $report_dir/8_grt_area.rpt {report_design_area}
tee -quiet -append -file $report_dir/8_grt_area.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# CONGESTION
# Each place is a box and a cut across it, crossed by the layers that run across the cut. The west
# mouth is cut upright at the band's west end and crossed by met1 and met3. A gap is cut at its
# mouth on the band and crossed by met2 and met4. The budget is the tracks across the cut less
# the layer adjustment. The router counts the adjustment and the power straps as used, so its own
# figures are listed beside the budget, and only its overflow fails the stage.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "global routing left no gcell grid in the database"
}
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set tech [ord::get_db_tech]

set north {}
set south {}
foreach inst [macros] {
  lassign [sram_position $inst] set bank
  if {$set == 0} {
    lappend north [$inst getBBox]
  } else {
    lappend south [$inst getBBox]
  }
}
set by_x {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}}
set north [lsort -command $by_x $north]
set south [lsort -command $by_x $south]
set band_low [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
set band_west [[lindex $north 0] xMin]

# A cut is a box one unit thick just inside the place.
set places [list [list "band west mouth" {met1 met3} \
  [list $band_west $band_low [expr {$band_west + 1}] $band_high] \
  [list [expr {$band_west - [dbu 30]}] $band_low [expr {$band_west + [dbu 30]}] $band_high]]]
foreach strip {north south} {
  set boxes [set $strip]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] number {1 2 3} {
    set mouth_y [expr {$strip eq "north" ? [$left yMin] : [$left yMax] - 1}]
    lappend places [list "$strip gap $number" {met2 met4} \
      [list [$left xMax] $mouth_y [$right xMin] [expr {$mouth_y + 1}]] \
      [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]]
  }
}

# The gcells whose span along one axis overlaps low to high.
proc spans {lines low high} {
  set found {}
  foreach start [lrange $lines 0 end-1] end [lrange $lines 1 end] index [lsearch -all $lines *] {
    if {$end > $low && $start < $high} {
      lappend found $index
    }
  }
  return $found
}

set lines [list [format "%-18s %-10s %8s %8s %8s %8s %9s %9s" place layers "cut um" tracks budget "grt cap" "grt used" overflow]]
set faults {}
foreach place $places {
  lassign $place name layers cut box
  lassign $cut x0 y0 x1 y1
  set columns [spans $grid_x $x0 $x1]
  set rows [spans $grid_y $y0 $y1]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set tracks 0.0
  set budget 0.0
  set capacity 0
  set demand 0
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set layer_tracks [expr {floor(double($length) / [$layer getPitch])}]
    set tracks [expr {$tracks + $layer_tracks}]
    set budget [expr {$budget + floor($layer_tracks * (1 - [dict get $adjustments $layer_name]))}]
    foreach column $columns {
      foreach row $rows {
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
        set demand [expr {$demand + [$grid getUsage $layer $column $row]}]
      }
    }
  }
  set overflow 0
  lassign $box x0 y0 x1 y1
  foreach layer_name {met1 met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
    foreach column [spans $grid_x $x0 $x1] {
      foreach row [spans $grid_y $y0 $y1] {
        set overflow [expr {$overflow + max(0, [$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row])}]
      }
    }
  }
  lappend lines [format "%-18s %-10s %8.1f %8.0f %8.0f %8.0f %9.0f %9.0f" $name [join $layers ,] [um $length] \
    $tracks $budget $capacity $demand $overflow]
  if {$overflow > 0} {
    lappend faults [format "%s: overflow %.0f, %.0f of %.0f tracks used against a budget of %.0f" $name $overflow $demand $capacity $budget]
  }
}

set total 0
set gcells 0
foreach layer_name {met1 met2 met3 met4} {
  set layer [$tech findLayer $layer_name]
  for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
      set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$excess > 0} {
        set total [expr {$total + $excess}]
        incr gcells
      }
    }
  }
}
lappend lines "" [format "%-18s %.0f in %d gcells" "total overflow" $total $gcells]
if {$total > 0} {
  lappend faults [format "global route left an overflow of %.0f tracks" $total]
}

# The database is written in any case, so that the congestion can be read in it. The verdict
# line is what check-grt reads.
lappend lines "" [expr {[llength $faults] == 0 ? "CONGESTION PASS" : "CONGESTION FAIL: [join $faults {; }]"}]
write_report 8_grt_congestion $lines

write_stage 8_grt
