# UNIT BOUNDS
# The first placement spreads most units over the whole band and the west region, so that most
# nets across a cut join cells of one unit. Each unit's cells are moved into a slice of its region,
# in data-flow order and sized by the unit's area, keeping their relative places. The placer then
# continues from there at a low density penalty.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [dbu 2.0]
foreach inst [macros] {
  lassign [sram_position $inst] set bank
  set sram($set,$bank) [$inst getBBox]
}
set band_y0 [expr {[$sram(1,0) yMax] + $halo}]
set band_y1 [expr {[$sram(0,0) yMin] - $halo}]

# SLICES
# Each entry is a region box, the axis along which it is cut, and its units in order.
if {[block_property cross] > 0.5} {
  set column_x0 [expr {[$sram(0,1) xMax] + $halo}]
  set column_x1 [expr {[$sram(0,2) xMin] - $halo}]
  set plan [list \
    [list [list $column_x0 [$core yMin] $column_x1 [$core yMax]] y \
      {u_ahb_regs u_cfg_cdc u_counters u_fft1 u_fft0 u_map_stream}] \
    [list [list [$core xMin] $band_y0 [expr {[$sram(0,1) xMax]}] $band_y1] x \
      {u_in_stage u_window0 u_window1 u_power0 u_power1 u_log}] \
    [list [list [$sram(0,2) xMin] $band_y0 [$core xMax] $band_y1] x \
      {u_map_ctrl u_detect u_rpt_out}]]
} else {
  set strip_x0 [$sram(0,0) xMin]
  set plan [list \
    [list [list [$core xMin] [$core yMin] [expr {$strip_x0 - $halo}] [$core yMax]] y \
      {u_ahb_regs u_fft1 u_window1 u_in_stage u_window0 u_fft0}] \
    [list [list $strip_x0 $band_y0 [$sram(0,3) xMax] $band_y1] x \
      {u_cfg_cdc u_map_stream u_power0 u_power1 u_log u_detect u_map_ctrl u_counters u_rpt_out}]]
}

# CELLS BY UNIT
set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  set master [$inst getMaster]
  dict lappend members $unit $inst
  dict incr areas $unit [expr {[$master getWidth] * [$master getHeight] / 1000}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# MOVES
set lines {}
foreach entry $plan {
  lassign $entry box axis units
  lassign $box x0 y0 x1 y1
  set total 0.0
  foreach unit $units {
    if {![dict exists $areas $unit]} {
      error "unit $unit of the slice plan has no placed cells"
    }
    set total [expr {$total + [dict get $areas $unit]}]
  }
  set start [expr {$axis eq "x" ? $x0 : $y0}]
  set length [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
  foreach unit $units {
    set share [expr {$length * [dict get $areas $unit] / $total}]
    if {$axis eq "x"} {
      set slice [list $start $y0 [expr {$start + $share}] $y1]
    } else {
      set slice [list $x0 $start $x1 [expr {$start + $share}]]
    }
    set start [expr {$start + $share}]
    lassign $slice sx0 sy0 sx1 sy1

    set cells [dict get $members $unit]
    set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
    set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
    set px0 [percentile $xs 0.02]
    set px1 [percentile $xs 0.98]
    set py0 [percentile $ys 0.02]
    set py1 [percentile $ys 0.98]
    set scale_x [expr {($sx1 - $sx0) / double(max(1, $px1 - $px0))}]
    set scale_y [expr {($sy1 - $sy0) / double(max(1, $py1 - $py0))}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {round($sx0 + ($x - $px0) * $scale_x)}]
      set y [expr {round($sy0 + ($y - $py0) * $scale_y)}]
      set x [expr {int(min(max($x, $sx0), $sx1 - $width))}]
      set y [expr {int(min(max($y, $sy0), $sy1 - $height))}]
      $inst setLocation $x $y
    }
    lappend lines [format "%-16s %8.0f um2 %7d cells  (%.1f, %.1f) to (%.1f, %.1f) um" $unit \
      [expr {[dict get $areas $unit] / 1000.0}] [llength $cells] [um $sx0] [um $sy0] [um $sx1] [um $sy1]]
  }
}
write_report 5_place_unit_bounds $lines
