source [file join [file dirname [info script]] procs.tcl]

# READ
read_lef $tech_lef
read_lef $tech_cell_lef
read_lef $tech_sram_lef
read_corners
read_verilog $::env(NETLIST)
link_design mtd
read_constraints
check_constraints 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEASURED AREA
# Flops are counted at their scan twin's area, since scan replacement follows the floorplan.
set cell_area 0.0
set flop_count 0
set region_area [dict create west 0.0 band 0.0 other 0.0]
set unit_area [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_master $master
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    incr flop_count
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set region [region_of [$inst getName]]
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  set unit [unit_of [$inst getName]]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
if {[llength $srams] != 8} {
  error "expected eight SRAM macros, found [llength $srams]"
}
foreach inst $srams {
  sram_position $inst
}

# Rotated by 90 degrees, the macro's width becomes its height.
set macro_width [um [$sram_master getHeight]]
set macro_height [um [$sram_master getWidth]]
set macro_area [expr {8 * $macro_width * $macro_height}]

# MACRO SUPPLY RING
# The met4 ring segments run along the master's x axis ends, and become horizontal once rotated.
foreach net {vccd1 vssd1} {
  set centers($net) {}
  foreach mpin [[$sram_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend centers($net) [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set centers($net) [lsort -real $centers($net)]
  if {[llength $centers($net)] != 2} {
    error "expected two upright met4 segments of $net in [$sram_master getName]"
  }
  set mirrored [lsort -real [lmap center $centers($net) {expr {$macro_height - $center}}]]
  foreach a $centers($net) b $mirrored {
    if {abs($a - $b) > 0.01} {
      error "the $net ring of [$sram_master getName] is not symmetric, so its straps depend on orientation"
    }
  }
}
set ground_low [lindex $centers(vssd1) 0]
set ground_high [lindex $centers(vssd1) 1]
set power_low [lindex $centers(vccd1) 0]
set power_high [lindex $centers(vccd1) 1]

# MET5 PITCH
# Each macro gets a ground strap on its low ground segment and a power strap on its high power segment.
# Both nets repeat at one pitch, half a pitch apart, so that span must be an odd number of half pitches.
set strap_span [expr {$power_high - $ground_low}]
set strap_pitch_target 55.0
set half_pitches [expr {2 * round($strap_span / $strap_pitch_target - 0.5) + 1}]
set strap_pitch [expr {round(2 * $strap_span / $half_pitches * 200) / 200.0}]

# CORE SIZE
# The target utilization fixes the core area. Among the band heights that keep the strap pattern
# and carry the band's nets, the one whose die aspect comes nearest the target is taken, and of
# equal aspects the one that packs neither unit group denser than the other. The two macro strips
# and the band set the least die height, so at 35% the widest die falls short of 1.4:1.
# At 48% and at 42% every cut across the band and the west region carried more nets than the
# router could place on met1 to met4, and the route stalled above 49,000 violations. 35% gives
# the band and the west region the tracks that those cuts need.
# Floorplan trials set the utilization, the topology and the band's net count from make.
set utilization [setting UTILIZATION 0.35]
set aspect_range [list [setting ASPECT_MIN 1.2] [setting ASPECT_MAX 1.5]]
set aspect_target [setting ASPECT_TARGET 1.4]
set edge 20.0

# TOPOLOGY
# In the strips, the logic sits in the west region and the middle band. In the cross, the read
# gap widens into a column from the north edge to the south edge, which takes the west region's
# units, so that the band's two arms meet it halfway and the west region shrinks to a channel.
set topology [setting FLOORPLAN strips]
if {$topology ni {strips cross}} {
  error "unknown floorplan topology $topology"
}
set cross_west 50.0

# Gaps and the east channel hold only the registers at the macro pins, and carry the macro buses
# to the band. Global route used all 112 tracks of a 30 um write gap and all 135 of a 40 um read
# gap, where the reserve leaves 70 and 93, so each gets 10 um more.
set write_gap 40.0
set read_gap 50.0
set east 50.0
set gaps_total [expr {2 * $write_gap + $read_gap}]

# The band carries the east-west nets. The global route of the 42% floorplan crossed at most 676
# nets at one cut across the band, and the band gets a quarter more tracks than that on met1 and
# met3 after the global router's reserve.
set band_nets [setting BAND_NETS 680]
set band_tracks_per_um [expr {(1 - 0.45) / 0.34 + (1 - 0.1) / 0.68}]
set band_min [expr {1.25 * $band_nets / $band_tracks_per_um}]
set margin_x [expr {12 * 0.46}]

# EDGE MARGIN
# EDGE_MARGIN widens the die beyond the rows on the north and south edges, so that each edge
# channel gains a strip without cells for the nets that run along the strips. It is rounded to
# whole rows, since the floorplan moves the core's corner up to the row grid from the die's corner.
set edge_margin [expr {round([setting EDGE_MARGIN 0] / 2.72) * 2.72}]
set margin_y [expr {2 * 2.72 + $edge_margin}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set strip_length [expr {4 * $macro_width + $gaps_total}]
set west_area [dict get $region_area west]
set band_area [dict get $region_area band]

# With unit bounds, the strips' band also holds the configuration, the map stream and the
# counters. The cross's column holds the AHB slave, the configuration, the counters, both FFTs
# and the map stream, its west arm the input stage, the windows, power and log, and its east
# arm the rest.
if {$topology eq "strips" && [setting UNIT_BOUNDS 0]} {
  foreach unit {u_cfg_cdc u_map_stream u_counters} {
    set band_area [expr {$band_area + [dict get $unit_area $unit]}]
  }
}
if {$topology eq "cross"} {
  set west_area 0.0
  foreach unit {u_ahb_regs u_cfg_cdc u_counters u_fft0 u_fft1 u_map_stream} {
    set west_area [expr {$west_area + [dict get $unit_area $unit]}]
  }
  set band_area 0.0
  foreach unit {u_in_stage u_window0 u_window1 u_power0 u_power1 u_log u_map_ctrl u_detect u_rpt_out} {
    set band_area [expr {$band_area + [dict get $unit_area $unit]}]
  }
}

# The south strip either repeats the north strip's strap pattern a whole number of pitches lower,
# or takes the other pairing (power low, ground high), which is the ground span plus pitches lower.
set ground_span [expr {$ground_high - $ground_low}]
set best {}
for {set pitches 0} {$pitches * $strap_pitch < 2 * $macro_height} {incr pitches} {
  foreach strip_offset [list [expr {$pitches * $strap_pitch}] [expr {$ground_span + $pitches * $strap_pitch}]] {
    set band [expr {$strip_offset - $macro_height}]
    if {$band < $band_min} continue

    # The north strip's top edge sits 0.8 um above a multiple of 6.9 um, which routed cleanly on sky130hd.
    set south_y [expr {$margin_y + $edge}]
    set north_top [expr {$south_y + $strip_offset + $macro_height}]
    set south_y [expr {round(($south_y + fmod(0.8 - fmod($north_top, 6.9) + 6.9, 6.9)) * 200) / 200.0}]
    set north_y [expr {round(($south_y + $strip_offset) * 200) / 200.0}]
    set core_height [expr {ceil(($north_y + $macro_height + $edge - $margin_y) / 2.72) * 2.72}]

    set core_width [expr {$core_area / $core_height}]
    if {$topology eq "strips"} {
      set west [expr {floor(($core_width - $strip_length - $east) / 0.46) * 0.46}]
      if {$west <= 0} continue
      set column $read_gap
      set core_width [expr {ceil(($west + $strip_length + $east) / 0.46) * 0.46}]
    } else {
      set west $cross_west
      set column [expr {floor(($core_width - $strip_length + $read_gap - $west - $east) / 0.46) * 0.46}]
      if {$column <= $read_gap} continue
      set core_width [expr {ceil(($west + $strip_length - $read_gap + $column + $east) / 0.46) * 0.46}]
    }
    set die_aspect [expr {($core_width + 2 * $margin_x) / ($core_height + 2 * $margin_y)}]
    if {$die_aspect < [lindex $aspect_range 0] || $die_aspect > [lindex $aspect_range 1]} continue

    # In the cross, the column takes the west region's units and the band keeps its own.
    set band_length [expr {$strip_length - $read_gap}]
    if {$topology eq "strips"} {
      set west_density [expr {$west_area / ($west * $core_height)}]
    } else {
      set west_density [expr {$west_area / ($column * $core_height)}]
    }
    set band_density [expr {$band_area / ($band * $band_length)}]
    set worst [expr {max($west_density, $band_density)}]
    set aspect_error [expr {round(abs($die_aspect - $aspect_target) * 1000)}]
    if {$best eq "" || $aspect_error < [dict get $best aspect_error]
        || ($aspect_error == [dict get $best aspect_error] && $worst < [dict get $best worst])} {
      set best [dict create aspect_error $aspect_error worst $worst band $band west $west column $column south_y $south_y north_y $north_y \
        core_width $core_width core_height $core_height west_density $west_density band_density $band_density]
    }
  }
}
if {$best eq ""} {
  error "no band height gives a die aspect within $aspect_range"
}
dict with best {}
set read_gap $column
set strip_length [expr {4 * $macro_width + 2 * $write_gap + $read_gap}]
set east [expr {$core_width - $west - $strip_length}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_free [expr {$core_width * $core_height - $macro_area}]

# FLOORPLAN
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks

# Clock nets stay on met3 and met4, whose resistance per micron is a fifth of met1's and met2's.
# Routed on met1 and met2, the leaf nets to the registers in the edge channels reached 1.37 ns of
# slew at the typical corner.
set_routing_layers -signal met1-met4 -clock met3-met4

set_block_property west_um $west
set_block_property east_um $east
set_block_property write_gap_um $write_gap
set_block_property read_gap_um $read_gap
set_block_property band_um $band
set_block_property north_y_um $north_y
set_block_property south_y_um $south_y
set_block_property strap_pitch_um $strap_pitch

# The map links and the AHB pins sit over the west region, or over the cross's column.
if {$topology eq "strips"} {
  set link_from $margin_x
  set link_to [expr {$margin_x + $west}]
} else {
  set link_from [expr {$margin_x + $west + 2 * $macro_width + $write_gap}]
  set link_to [expr {$link_from + $read_gap}]
}
set_block_property cross [expr {$topology eq "cross"}]
set_block_property link_pins_from_um $link_from
set_block_property link_pins_to_um $link_to

# DERIVATION REPORT
set lines {}
lappend lines [format "%-48s %12d" "standard cells" [expr {[llength [$block getInsts]] - [llength $srams]}]]
lappend lines [format "%-48s %12d" "flops counted at scan twin area" $flop_count]
lappend lines [format "%-48s %12.0f um2" "standard-cell area with scan" $cell_area]
dict for {region area} $region_area {
  lappend lines [format "%-48s %12.0f um2" "  of which $region units" $area]
}
lappend lines [format "%-48s %12.0f um2" "macro area, 8 x [format %.2f $macro_width] x [format %.2f $macro_height]" $macro_area]
lappend lines [format "%-48s %12s" "topology" $topology]
lappend lines [format "%-48s %12.2f" "target utilization" $utilization]
lappend lines [format "%-48s %12.0f um2" "core area, cells / utilization + macros" $core_area]
lappend lines [format "%-48s %12.3f um" "met5 strap pitch, [format %.2f $strap_span] um in $half_pitches half pitches" $strap_pitch]
lappend lines [format "%-48s %12.2f um" "band height, on the strap pattern" $band]
lappend lines [format "%-48s %12.3f um" "south strip y" $south_y]
lappend lines [format "%-48s %12.3f um" "north strip y" $north_y]
lappend lines [format "%-48s %12.2f um" "west region" $west]
lappend lines [format "%-48s %12.2f um" "band height needed for $band_nets nets" $band_min]
lappend lines [format "%-48s %12.2f um" "strips, 4 macros, gaps of [format %.0f $write_gap] and [format %.0f $read_gap] um" $strip_length]
lappend lines [format "%-48s %12.2f um" "east channel" $east]
lappend lines [format "%-48s %9.2f x %.2f um" "core" $core_width $core_height]
lappend lines [format "%-48s %9.2f x %.2f um" "die" $die_width $die_height]
lappend lines [format "%-48s %12.2f um" "die margin, north and south" $margin_y]
lappend lines [format "%-48s %12.3f" "die aspect" [expr {$die_width / $die_height}]]
lappend lines [format "%-48s %12.3f" "die aspect target" $aspect_target]
lappend lines [format "%-48s %12.1f %%" "utilization, cells / (core - macros)" [expr {100 * $cell_area / $core_free}]]
lappend lines [format "%-48s %12.1f %%" "west units over the [expr {$topology eq "strips" ? "west region" : "column"}], before taps" [expr {100 * $west_density}]]
lappend lines [format "%-48s %12.1f %%" "band units over the band, before taps" [expr {100 * $band_density}]]
lappend lines [format "%-48s %12.1f %%" "macros in the core" [expr {100 * $macro_area / ($core_width * $core_height)}]]
write_report 1_floorplan $lines

write_stage 1_floorplan
