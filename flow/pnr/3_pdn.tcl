source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/2_macros.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# TAPS
tapcell -distance 14 -tapcell_master $tap_cell

# SUPPLY NETS
set sram_pattern {u_sram_s[01]_b[0-3][./]u_macro}
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VPWR -inst_pattern $sram_pattern -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern $sram_pattern -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# MACRO RING SEGMENTS
# Rotated, the macros' met4 rings run east to west. The north strip's lowest ground segment and
# highest power segment set the offsets of the two met5 strap patterns, and the floorplan has put
# the south strip's segments on the same patterns.
proc ring_segments {inst net} {
  set segments {}
  foreach shape [[$inst findITerm $net] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
      lappend segments [list [$rect yMin] [$rect yMax]]
    }
  }
  return [lsort -integer -index 0 $segments]
}

set pitch [dbu [block_property strap_pitch_um]]
set strap_width [dbu 5.0]
foreach inst [macros] {
  if {[sram_position $inst] eq {0 0}} {
    set north $inst
  }
}
set ground_segment [lindex [ring_segments $north vssd1] 0]
set power_segment [lindex [ring_segments $north vccd1] end]
set ground_center [expr {([lindex $ground_segment 0] + [lindex $ground_segment 1]) / 2}]
set power_center [expr {([lindex $power_segment 0] + [lindex $power_segment 1]) / 2}]
set ground_offset [expr {(($ground_center - [$core yMin]) % $pitch + $pitch) % $pitch}]
set power_offset [expr {(($power_center - [$core yMin]) % $pitch + $pitch) % $pitch}]

# CORE GRID
# met1 rails, met4 straps over the standard cells, met5 straps across the die. The met5 straps
# reach the west and east die edges, where the block is fed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width [um $strap_width] -pitch [um $pitch] -offset [um $ground_offset] \
  -nets VGND -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width [um $strap_width] -pitch [um $pitch] -offset [um $power_offset] \
  -nets VPWR -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
set sram_masters [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# FEED POINTS
# Each met5 strap end at the west and east die edges becomes a pin of its net.
set lines [list [format "%-40s %10.3f um" "met5 strap pitch, each net" [um $pitch]] \
  [format "%-40s %10.3f um" "VGND strap offset from the core" [um $ground_offset]] \
  [format "%-40s %10.3f um" "VPWR strap offset from the core" [um $power_offset]]]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} continue
      foreach end {west east} {
        if {$end eq "west" && [$box xMin] == [$die xMin]} {
          set x0 [$box xMin]
          set x1 [expr {[$box xMin] + $strap_width}]
        } elseif {$end eq "east" && [$box xMax] == [$die xMax]} {
          set x0 [expr {[$box xMax] - $strap_width}]
          set x1 [$box xMax]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    error "no met5 strap of $net_name reaches the west or east die edge"
  }
  lappend lines [format "%-40s %10d" "$net_name strap ends fed" $feeds]
}

# SUPPLY CHECKS
foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name -error_file $report_dir/3_pdn_$net_name.rpt
}

# Each macro's supply pins are on the grid's nets, and a met5 strap of the same net, at least
# 5 um wide, covers one of its met4 ring segments.
foreach inst [macros] {
  foreach pin {vccd1 vssd1} net_name {VPWR VGND} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      error "[$inst getName]/$pin is not connected to $net_name"
    }
    set covered 0
    foreach segment [ring_segments $inst $pin] {
      lassign $segment low high
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $met5} continue
          if {[$box getDY] >= $strap_width && [$box yMin] <= $low && [$box yMax] >= $high} {
            set covered 1
          }
        }
      }
    }
    if {!$covered} {
      error "no met5 strap of $net_name covers a ring segment of [$inst getName]/$pin"
    }
  }
}
lappend lines "every macro ring under met5 straps of its own nets, [um $strap_width] um wide"
write_report 3_pdn $lines

write_stage 3_pdn
