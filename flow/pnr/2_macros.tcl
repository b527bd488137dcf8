source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# STRIPS
# Set 0 is the north strip and set 1 the south strip, bank 0 at the west end.
set west [dbu [block_property west_um]]
set write_gap [dbu [block_property write_gap_um]]
set read_gap [dbu [block_property read_gap_um]]
set gaps [list 0 $write_gap [expr {$write_gap + $read_gap}] [expr {2 * $write_gap + $read_gap}]]
set strip_y [list [dbu [block_property north_y_um]] [dbu [block_property south_y_um]]]
set halo [dbu 2.0]

# Each macro takes the quarter turn that puts its port 1 control pins towards the band and its
# port 0 data pins towards its neighbour's, so that like ports face each other across a gap.
foreach inst [macros] {
  lassign [sram_position $inst] set bank
  set master [$inst getMaster]
  set x [expr {[$core xMin] + $west + $bank * [$master getHeight] + [lindex $gaps $bank]}]
  set y [lindex $strip_y $set]
  set chosen ""
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set control [pin_box $inst csb1]
    set data [pin_box $inst din0\[0\]]
    set control_south [expr {[$control yMax] < $middle_y}]
    set data_east [expr {[$data xMin] > $middle_x}]
    if {$control_south == ($set == 0) && $data_east == ($bank % 2 == 0)} {
      set chosen $orient
      break
    }
  }
  if {$chosen eq ""} {
    error "no quarter turn of [$inst getName] faces its ports as planned"
  }
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-6s at (%.3f, %.3f)" [$inst getName] $chosen [um [$box xMin]] [um [$box yMin]]]
}

# LEGALITY
set placed [macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set neighbour [$other getBBox]
    if {[$box xMin] - $halo < [$neighbour xMax] + $halo && [$neighbour xMin] - $halo < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$neighbour yMax] + $halo && [$neighbour yMin] - $halo < [$box yMax] + $halo} {
      error "macros [$inst getName] and [$other getName] overlap with their halos"
    }
  }
}

# KEEP-OUTS
# Rows are cut under each macro and its halo, and a placement blockage covers the same area.
cut_rows -halo_width_x [um $halo] -halo_width_y [um $halo]
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# EDGE CHANNELS
# The channels along the north and south edges carry the port 0 control pins and the map links. A
# soft blockage lowers the placer's density target there by 15% to leave routing room, and
# legalization may still use its sites.
set strip_start [tcl::mathfunc::min {*}[lmap inst $placed {[$inst getBBox] xMin}]]
set strip_end [tcl::mathfunc::max {*}[lmap inst $placed {[$inst getBBox] xMax}]]
set north_top [tcl::mathfunc::max {*}[lmap inst $placed {[$inst getBBox] yMax}]]
set south_bottom [tcl::mathfunc::min {*}[lmap inst $placed {[$inst getBBox] yMin}]]
set channels [list \
  [list $strip_start [expr {$north_top + $halo}] $strip_end [$core yMax]] \
  [list $strip_start [$core yMin] $strip_end [expr {$south_bottom - $halo}]]]
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
  $blockage setMaxDensity 85
}

# Signals stay off the macros. The LEF obstructs nearly all of met1 to met4, and a layer that it
# leaves more open gets a routing obstruction over the whole macro.
foreach master [lsort -unique [lmap inst $placed {$inst getMaster}]] {
  set master_area [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach layer_name {met1 met2 met3 met4} {
    set covered 0.0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
          }
        }
      }
    }
    set coverage [expr {$covered / $master_area}]
    puts [format "%s obstructs %.1f%% of %s" [$master getName] [expr {100 * $coverage}] $layer_name]
    if {$coverage < 0.95} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      foreach inst $placed {
        if {[$inst getMaster] ne $master} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# EDGE KEEP-OUT
# The LEF leaves a 0.62 um margin open on met1 and met2 along the macro's edges, but the layout
# has met1 there, and wires routed in that margin touched it. Both layers are obstructed over the
# whole macro and a spacing beyond it. Its pins are on met3 and met4.
set edge_margin [dbu 0.14]
foreach inst $placed {
  set box [$inst getBBox]
  foreach layer_name {met1 met2} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $edge_margin}] [expr {[$box yMin] - $edge_margin}] \
      [expr {[$box xMax] + $edge_margin}] [expr {[$box yMax] + $edge_margin}]
  }
}

# PINS
place_ports

write_stage 2_macros
