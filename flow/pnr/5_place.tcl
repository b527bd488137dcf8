source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/4_scan.odb
read_constraints
source $::env(RC_FILE)
set_dont_use [concat $tech_dont_use_cells $tech_cts_buffers $tech_cts_inverters]
set block [ord::get_db_block]

# The driver of a pin's net, looking back through buffers.
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# MACRO INTERFACE REGISTERS
# Each register at a macro pin is put beside that pin and held there while the placer spreads
# the rest, because dout may drive only 27.6 fF and the gaps must carry the macro buses alone.
set core [$block getCoreArea]
set halo [dbu 2.0]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set interface [dict create]
foreach inst [macros] {
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [regexp {^clk} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set driver [driver_of $iterm]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    } else {
      set cells [lmap load [[$iterm getNet] getITerms] {
        expr {[$load isInputSignal] ? [$load getInst] : [continue]}
      }]
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach cell $cells {
      if {[$cell findITerm SCD] eq "NULL" || [dict exists $interface $cell]} continue
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      if {$pin_x - [$box xMin] < $halo} {
        set x [expr {[$box xMin] - $halo - $width}]
        set y $pin_y
      } elseif {[$box xMax] - $pin_x < $halo} {
        set x [expr {[$box xMax] + $halo}]
        set y $pin_y
      } elseif {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$box yMax] + $halo + $height / 2}]
      } else {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$box yMin] - $halo - $height / 2}]
      }
      set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + int(double($y - [$core yMin]) / $row_height) * $row_height}]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      dict set interface $cell [[$iterm getMTerm] getName]
    }
  }
}
puts "[dict size $interface] macro interface registers placed beside their pins"

# CHANNEL BLOCKAGES
# The gaps, the edge channels and the east channel beside the strips are closed to the placer, so
# that they hold only the interface registers and keep their tracks for the macro buses. They
# open again once the cells are spread, for the buffers of the later stages.
set gap_blockages {}
set strips [dict create]
foreach inst [macros] {
  dict lappend strips [[$inst getBBox] yMin] [$inst getBBox]
}
# The cross's column stays open: it is where the logic goes.
set cross [expr {[block_property cross] > 0.5}]
set read_gap [dbu [block_property read_gap_um]]
dict for {row boxes} $strips {
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set spans {}
  set span_start [[lindex $boxes 0] xMin]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {$cross && [$right xMin] - [$left xMax] == $read_gap} {
      lappend spans [list $span_start [$left xMax]]
      set span_start [$right xMin]
      continue
    }
    lappend gap_blockages [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
  set first [lindex $boxes 0]
  set last [lindex $boxes end]
  lappend spans [list $span_start [$last xMax]]
  foreach span $spans {
    lassign $span x0 x1
    if {[$first yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set low [$first yMin]
      set high [$core yMax]
      lappend gap_blockages [odb::dbBlockage_create $block $x0 [expr {[$first yMax] + $halo}] $x1 $high]
    } else {
      set low [$core yMin]
      set high [$first yMax]
      lappend gap_blockages [odb::dbBlockage_create $block $x0 $low $x1 [expr {[$first yMin] - $halo}]]
    }
  }
  lappend gap_blockages [odb::dbBlockage_create $block [expr {[$last xMax] + $halo}] $low [$core xMax] $high]
}

# OPEN CHANNELS
# With CHANNEL_OPEN above 0, that share of each channel is left open to the placer in bands of
# rows across it, so that logic may take part of the channels' sites, and the rest stays closed.
set channel_open [setting CHANNEL_OPEN 0]
if {$channel_open > 0} {
  set period [expr {10 * $row_height}]
  set open_rows [expr {round(10 * $channel_open)}]
  set striped {}
  foreach blockage $gap_blockages {
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbBlockage_destroy $blockage
    for {set y [$box yMin]} {$y < $y1} {incr y $period} {
      set top [expr {min($y + $period - $open_rows * $row_height, $y1)}]
      if {$top > $y} {
        lappend striped [odb::dbBlockage_create $block $x0 $y $x1 $top]
      }
    }
  }
  set gap_blockages $striped
}

# CORNER KEEP-OUTS
# Where the nets that run along one macro edge turn round its corner, they meet the nets along
# the other edge, and cells there add their pins to the same met1 and met2 tracks. Run A's ECO
# router stalled at the south-west corner of u_sram_s0_b0 with 54 violations. The placer keeps
# each macro corner's square beyond the halo free. The square holds taps, so it is blocked
# only while the cells are spread, since a hard blockage over a tap fails the placement check.
set corner [dbu 10.0]
foreach inst [macros] {
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - $halo - $corner}] [expr {[$box xMax] + $halo}]] {
    foreach y [list [expr {[$box yMin] - $halo - $corner}] [expr {[$box yMax] + $halo}]] {
      set x0 [expr {max($x, [$core xMin])}]
      set y0 [expr {max($y, [$core yMin])}]
      set x1 [expr {min($x + $corner, [$core xMax])}]
      set y1 [expr {min($y + $corner, [$core yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        lappend gap_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      }
    }
  }
}

# MOUTH CORNER KEEP-OUTS
# Where the band meets the west region, the band's top and bottom rows turn round the first
# macro of each strip. In run H's first detailed route the north corner held most of the
# violations from pass 5 on (854 of 2,541 after pass 8 in x 300-400, y 950-1001 um), on met1
# and met2 between the map stream's and map control's nets and repair buffers, and from pass
# 11 on the router worked there on one thread. The corners keep no cells, in every later
# placement too, so that their met1 and met2 carry only the wires that turn there. The
# keep-outs are cut at the taps in each row, since a blockage over a tap fails the placement
# check.
set mouth_keepouts {}
set north_first {}
set south_first {}
foreach inst [macros] {
  set box [$inst getBBox]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    if {$north_first eq "" || [$box xMin] < [$north_first xMin]} {
      set north_first $box
    }
  } elseif {$south_first eq "" || [$box xMin] < [$south_first xMin]} {
    set south_first $box
  }
}
set keepout_west [dbu 35.0]
set keepout_east [dbu 55.0]
set keepout_depth [dbu 45.0]
set boxes [list \
  [list [expr {[$north_first xMin] - $keepout_west}] [expr {[$north_first yMin] - $halo - $keepout_depth}] \
    [expr {[$north_first xMin] + $keepout_east}] [$north_first yMin]] \
  [list [expr {[$south_first xMin] - $keepout_west}] [$south_first yMax] \
    [expr {[$south_first xMin] + $keepout_east}] [expr {[$south_first yMax] + $halo + $keepout_depth}]]]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {tapvpwrvgnd} [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set cuts {}
    foreach tap $taps {
      if {[$tap yMin] == [$row_box yMin] && [$tap xMax] > $x0 && [$tap xMin] < $x1} {
        lappend cuts [list [$tap xMin] [$tap xMax]]
      }
    }
    set start [expr {max($x0, [$row_box xMin])}]
    set end [expr {min($x1, [$row_box xMax])}]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $start} {
        lappend mouth_keepouts [odb::dbBlockage_create $block $start [$row_box yMin] $cut_low [$row_box yMax]]
      }
      set start [expr {max($start, $cut_high)}]
    }
    if {$end > $start} {
      lappend mouth_keepouts [odb::dbBlockage_create $block $start [$row_box yMin] $end [$row_box yMax]]
    }
  }
}
puts "[llength $mouth_keepouts] keep-out segments at the band's west corners"

# GLOBAL PLACEMENT
# The target density is set a little above the cells' share of the sites left open, since a
# target below that share cannot be met.
set open_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set open_area [expr {$open_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [concat $gap_blockages $mouth_keepouts] {
  set box [$blockage getBBox]
  set open_area [expr {$open_area - double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $interface $inst]} continue
  set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set density [expr {max(0.55, round(100 * $cell_area / $open_area + 4) / 100.0)}]
puts [format "cells take %.1f%% of the open sites, target density %.2f" [expr {100 * $cell_area / $open_area}] $density]

# A first pass without the ports lets the pin placer see where their cells want to be.
global_placement -skip_io -density $density
if {[setting UNIT_BOUNDS 0]} {
  source [file join [file dirname [info script]] unit_bounds.tcl]
  place_ports
  global_placement -skip_initial_place -init_density_penalty 0.001 -timing_driven -density $density
} else {
  place_ports
  global_placement -timing_driven -density $density
}

foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach cell [dict keys $interface] {
  $cell setPlacementStatus PLACED
}

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates, buffers and inverters to a port.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set inputs [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] ? $input : [continue]}
    }]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      if {[[$driver getMTerm] getName] eq "Y"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set source [clock_source [$flop findITerm CLK]]
  if {$source eq ""} {
    error "cannot trace the clock of [$flop getName] to a port"
  }
  lassign $source port inverted
  set domain($flop) $port
  set falling($flop) [expr {[regexp {df[a-z]*n_[0-9]+$} [[$flop getMaster] getName]] != $inverted}]
}

# SYNCHRONIZERS
# A flop whose data comes straight from another domain's flop, or from a tie cell as in a reset
# synchronizer, is a first stage. It is stitched directly ahead of the flop that its output alone
# feeds, so that the chain adds no load to it.
proc output_of {flop} {
  foreach pin {Q Q_N} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$flop getName] has no data output"
}

set followed {}
foreach flop $flops {
  set driver [driver_of [$flop findITerm D]]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  set crossing [expr {[$source findITerm SCD] ne "NULL" && $domain($source) ne $domain($flop)}]
  set tied [regexp {__conb_} [[$source getMaster] getName]]
  if {!$crossing && !$tied} continue
  set loads [lmap iterm [[[output_of $flop] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
      && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    set second [[lindex $loads 0] getInst]
    if {[info exists domain($second)] && $domain($second) eq $domain($flop)} {
      set next($flop) $second
      lappend followed $second
    }
  }
}
puts "[llength $followed] synchronizer pairs kept together"

# CHAINS
# Seven chains on clk_core and one on hclk (scan_in[7]). Each domain's flops are cut into slices of
# equal length by x, and each slice is walked up and down in columns, starting and ending at the
# south edge, where the scan ports are.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core hclk}
set column_width [dbu 40.0]

proc walk {units} {
  global column_width location
  set keyed {}
  foreach unit $units {
    lassign $location([lindex $unit 0]) x y
    lappend keyed [list [expr {$x / $column_width}] $y $unit]
  }
  set ordered {}
  foreach column [lsort -unique -integer [lmap key $keyed {lindex $key 0}]] {
    set members [lsearch -all -inline -integer -index 0 $keyed $column]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 1 $members] {
      lappend ordered [lindex $member 2]
    }
  }
  return $ordered
}

foreach flop $flops {
  lassign [$flop getLocation] x y
  set location($flop) [list $x $y]
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  set units {}
  foreach flop $flops {
    if {$domain($flop) ne $clock || $flop in $followed} continue
    set unit [list $flop]
    while {[info exists next([lindex $unit end])]} {
      lappend unit $next([lindex $unit end])
    }
    lappend units $unit
  }
  set units [lmap pair [lsort -integer -index 0 [lmap unit $units {
    list [lindex $location([lindex $unit 0]) 0] $unit
  }]] {lindex $pair 1}]
  set total [llength [concat {*}$units]]
  set per_chain [expr {double($total) / [llength $indices]}]
  set slice 0
  set count 0
  set slices [lrepeat [llength $indices] {}]
  foreach unit $units {
    if {$count >= ($slice + 1) * $per_chain && $slice < [llength $indices] - 1} {
      incr slice
    }
    lset slices $slice [concat [lindex $slices $slice] [list $unit]]
    incr count [llength $unit]
  }
  foreach index $indices members $slices {
    set ordered {}
    set rising {}
    foreach unit [walk $members] {
      foreach flop $unit {
        if {$falling($flop)} {
          lappend ordered $flop
        } else {
          lappend rising $flop
        }
      }
    }
    dict set chains $index [concat $ordered $rising]
  }
}
foreach flop $flops {
  if {![info exists domain($flop)] || $domain($flop) ni $chain_clocks} {
    error "[$flop getName] is clocked by $domain($flop), which has no scan chain"
  }
}

# STITCHING
# Removes the driver of a net that has nothing left to drive, and so on back along its inputs.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
  }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

set lines [list [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]]
dict for {index members} $chains {
  if {[llength $members] == 0} {
    error "scan chain $index has no flops"
  }

  # Scan out must leave a flop whose output reaches no other port.
  while {[llength [[[output_of [lindex $members end]] getNet] getBTerms]] > 0} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  set scan_in [$block findBTerm scan_in\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SCD] connect $net
    set output [output_of $flop]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm scan_out\[$index\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_driver $old
  lappend lines [format "%-6s %-9s %7d  %s / %s" $index [lindex $chain_clocks $index] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
write_report 5_scan_chains $lines

# Scan data inputs were open until now, so the endpoint check waits for the chains.
check_constraints 5_place

# The scan ports move to the ends of their chains.
place_ports

write_stage 5_place
