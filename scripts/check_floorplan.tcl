set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/6_repair.odb"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
set target_utilization 35.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.07
set density_limit 60.0
set logic_density_limit 72.0
set halo [expr {2 * $dbu}]
set top_signal_layer met4
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core hclk}

set passed 0
set failed 0
set open 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# A miss whose key stands in signoff/pending is reported open and does not fail the check.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {![file readable $pending_file]} {
  puts "FAIL pending: $pending_file cannot be read"
  puts "0 passed, 1 failed"
  exit 1
}
set pending_keys {}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend pending_keys [lindex [split [string trim $line]] 0]
  }
}
close $handle

proc listed_result {ok name detail key} {
  if {$ok} {
    result 1 $name $detail
  } elseif {$key in $::pending_keys} {
    incr ::open
    puts "OPEN $name: $detail (listed in signoff/pending as $key)"
  } else {
    result 0 $name $detail
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# INSTANCES
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [overlap [box [$inst getBBox]] [box $core]]}]
}

# MACROS
set sram {}
foreach inst $macros {
  if {[regexp {u_sram_s([01])_b([0-3])[./]u_macro$} [$inst getName] -> set bank]} {
    dict set sram $set $bank $inst
  }
}
set count [llength [concat {*}[lmap set [dict keys $sram] {dict values [dict get $sram $set]}]]]
result [expr {$count == 8 && [llength $macros] == 8}] macros "[llength $macros] macros, $count map SRAMs by name"
if {$count != 8} {
  puts "$passed passed, $failed failed"
  exit 1
}

set north_y [[[dict get $sram 0 0] getBBox] yMin]
set south_y [[[dict get $sram 1 0] getBBox] yMin]
set problems {}
foreach set {0 1} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [dict get $sram $set $bank]
    set bbox [$inst getBBox]
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
      lappend problems "[$inst getName] is not turned by a quarter ([$inst getOrient])"
    }
    if {[$bbox yMin] != [expr {$set == 0 ? $north_y : $south_y}]} {
      lappend problems "[$inst getName] is out of line with its strip"
    }
    if {$bank > 0 && [$bbox xMin] <= [[[dict get $sram $set [expr {$bank - 1}]] getBBox] xMax]} {
      lappend problems "[$inst getName] is not east of bank [expr {$bank - 1}]"
    }
    set middle_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set middle_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set control [[$inst findITerm csb1] getBBox]
    set faces_south [expr {[$control yMax] < $middle_y}]
    if {$faces_south != ($set == 0)} {
      lappend problems "[$inst getName] port 1 control pins face away from the band"
    }
    set write_east([list $set $bank]) [expr {[[[$inst findITerm din0\[0\]] getBBox] xMin] > $middle_x}]
    set read_east [expr {[[[$inst findITerm dout1\[0\]] getBBox] xMin] > $middle_x}]
    if {$read_east == $write_east([list $set $bank])} {
      lappend problems "[$inst getName] has both data ports on one side"
    }
    if {$bank > 0 && $write_east([list $set [expr {$bank - 1}]]) == $write_east([list $set $bank])} {
      lappend problems "unlike ports face each other west of [$inst getName]"
    }
  }
}
result [expr {$north_y > $south_y && [llength $problems] == 0}] "macro orientation" \
  [expr {[llength $problems] ? [join $problems "; "] : "set 0 north, set 1 south, quarter turns, like ports facing"}]

# REGIONS
set strip_x0 [[[dict get $sram 0 0] getBBox] xMin]
set strip_x1 [[[dict get $sram 0 3] getBBox] xMax]
set north_y1 [[[dict get $sram 0 0] getBBox] yMax]
set south_y1 [[[dict get $sram 1 0] getBBox] yMax]
set regions [dict create \
  west [list [$core xMin] [$core yMin] $strip_x0 [$core yMax]] \
  east [list $strip_x1 [$core yMin] [$core xMax] [$core yMax]] \
  band [list $strip_x0 $south_y1 $strip_x1 $north_y] \
  north_edge [list $strip_x0 $north_y1 $strip_x1 [$core yMax]] \
  south_edge [list $strip_x0 [$core yMin] $strip_x1 $south_y]]
foreach set {0 1} name {north south} {
  for {set bank 1} {$bank < 4} {incr bank} {
    set west_box [[dict get $sram $set [expr {$bank - 1}]] getBBox]
    set east_box [[dict get $sram $set $bank] getBBox]
    set kind [expr {$write_east([list $set [expr {$bank - 1}]]) ? "write" : "read"}]
    dict set regions ${name}_${kind}_gap$bank [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  }
}

set row_area [dict create]
foreach row [$block getRows] {
  dict for {name region} $regions {
    set previous [expr {[dict exists $row_area $name] ? [dict get $row_area $name] : 0.0}]
    dict set row_area $name [expr {$previous + [overlap [box [$row getBBox]] $region]}]
  }
}
set planned_units {
  west {u_in_stage u_window0 u_window1 u_fft0 u_fft1 u_ahb_regs}
  band {u_power0 u_power1 u_log u_detect u_map_ctrl u_rpt_out}
}
set unit_total [dict create west 0.0 band 0.0]
set unit_home [dict create west 0.0 band 0.0]
set cell_area [dict create]
set netlist_area 0.0
set taps 0
set repair_cells 0
foreach inst $cells {
  set bbox [$inst getBBox]
  set area [expr {double([$bbox getDX]) * [$bbox getDY]}]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set previous [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
      dict set cell_area $name [expr {$previous + $area}]
      break
    }
  }
  if {[regexp {^\\?g_channel\\?\[([0-9])\\?\]\.(u_[a-z]+)[./]} [$inst getName] -> channel unit]} {
    set unit $unit$channel
  } elseif {![regexp {^\\?(u_[a-z_]+[0-9]*)[./]} [$inst getName] -> unit]} {
    set unit ""
  }
  if {$unit ne ""} {
    foreach {group units} $planned_units {
      if {$unit in $units} {
        dict set unit_total $group [expr {[dict get $unit_total $group] + $area}]
        if {$x >= [lindex [dict get $regions $group] 0] && $x < [lindex [dict get $regions $group] 2] &&
            $y >= [lindex [dict get $regions $group] 1] && $y < [lindex [dict get $regions $group] 3]} {
          dict set unit_home $group [expr {[dict get $unit_home $group] + $area}]
        }
      }
    }
  }
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$inst getSourceType] eq "TIMING"} {
    incr repair_cells
  } else {
    set netlist_area [expr {$netlist_area + $area}]
  }
}

# UTILIZATION
set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {100 * $netlist_area / $free}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core less the macros (%.0f um2 of netlist cells; %d taps and %d repair cells left out), target %.0f%%" \
    $utilization [expr {$netlist_area / $dbu / $dbu}] $taps $repair_cells $target_utilization]

# DIE ASPECT
set aspect [expr {double([$die dx]) / [$die dy]}]
listed_result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] "die aspect" \
  [format "%.3f:1 (%s x %s um), target %.1f:1 within %.2f" $aspect [um [$die dx]] [um [$die dy]] \
    $target_aspect $aspect_tolerance] aspect

dict for {name region} $regions {
  set rows [dict get $row_area $name]
  set used [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
  if {$rows <= 0} {
    result 0 "density $name" "no rows"
    continue
  }
  set density [expr {100 * $used / $rows}]
  set limit [expr {$name in {west band} ? $logic_density_limit : $density_limit}]
  result [expr {$density <= $limit}] "density $name" \
    [format "%.1f%% over %s x %s um, limit %.0f%%" $density [um [expr {[lindex $region 2] - [lindex $region 0]}]] \
      [um [expr {[lindex $region 3] - [lindex $region 1]}]] $limit]
}

foreach group {west band} {
  if {[dict get $unit_total $group] > 0} {
    puts [format "NOTE %.0f%% of the %s units' cell area lies in the %s region" \
      [expr {100 * [dict get $unit_home $group] / [dict get $unit_total $group]}] $group $group]
  }
}

# KEEP-OUTS
set intruders {}
set unblocked {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
    if {![$blockage isSoft] && $bx0 <= [lindex $keepout 0] && $by0 <= [lindex $keepout 1] &&
        $bx1 >= [lindex $keepout 2] && $by1 >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [$inst getName]
  }
  foreach cell $cells {
    if {[overlap [box [$cell getBBox]] $keepout] > 0} {
      lappend intruders "[$cell getName] over [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] == 0 && [llength $unblocked] == 0}] keep-outs \
  [expr {[llength $intruders] + [llength $unblocked] ? "[llength $intruders] cells inside a macro or its [um $halo] um halo [lrange $intruders 0 4], no blockage over [join $unblocked]" : "no cell within [um $halo] um of a macro, each macro and halo blocked"}]

# PINS
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  switch -glob -- $name {
    in_* {set edge west}
    rpt_* {set edge east}
    mapin_* - mapout_* {set edge north}
    default {set edge south}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      set layer [[$shape getTechLayer] getName]
      set on [dict create west [expr {$x0 == [$die xMin]}] east [expr {$x1 == [$die xMax]}] \
        north [expr {$y1 == [$die yMax]}] south [expr {$y0 == [$die yMin]}]]
      if {![dict get $on $edge]} {
        lappend misplaced "$name not on the $edge edge"
      }
      if {$edge in {west east} && $layer ne "met3" || $edge in {north south} && $layer ne "met2"} {
        lappend misplaced "$name on $layer"
      }
      if {$edge eq "north" && ($x0 + $x1) / 2 > $strip_x0} {
        lappend misplaced "$name east of the west region"
      }
      if {[string match ahb_* $name] && ($x0 + $x1) / 2 > $strip_x0} {
        lappend misplaced "$name east of the west region"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults: [join [lrange $misplaced 0 7] {; }]" : "$ports ports on their edges and layers"}]

# ROUTING LAYERS
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
result [expr {[$top getRoutingLevel] <= $top_level && [llength $high] == 0}] "routing layers" \
  "signals up to [$top getName], [llength $high] nets above $top_signal_layer"

# SCAN CHAINS
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
        }
      }
    }
    set net [$next getNet]
  }
  return ""
}

# The flops whose scan input a net reaches, directly or through buffers.
proc scan_load {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc data_output {flop} {
  foreach pin {Q Q_N} {
    if {[$flop findITerm $pin] ne "NULL"} {
      return [$flop findITerm $pin]
    }
  }
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set faults {}
set lengths {}
set first_stages 0
set visited [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend faults "chain $index has no ports"
    continue
  }
  set net [$scan_in getNet]
  set chain {}
  while {1} {
    set loads [scan_load $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      lappend faults "chain $index forks after [llength $chain] flops"
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $visited $flop]} {
      lappend faults "chain $index loops"
      break
    }
    dict set visited $flop $index
    lappend chain $flop
    set net [[data_output $flop] getNet]
  }
  lappend lengths [llength $chain]
  if {[llength $chain] == 0} {
    lappend faults "chain $index is not stitched"
    continue
  }
  set reached 0
  set last_net [[data_output [lindex $chain end]] getNet]
  set net [$scan_out getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $last_net} {
      set reached 1
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$driver getMaster] getName]]} break
    set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
  if {!$reached} {
    lappend faults "chain $index does not end at scan_out\[$index\]"
  }
  set wrong 0
  foreach flop $chain {
    if {[clock_port [$flop findITerm CLK]] ne $clock} {
      incr wrong
    }
  }
  if {$wrong > 0} {
    lappend faults "chain $index has $wrong flops not on $clock"
  }

  # A first synchronizer stage (data straight from the other clock's flop) is followed by the
  # flop that it feeds, never by another flop or the scan output.
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set flop [lindex $chain $position]
    set driver NULL
    set d_net [[$flop findITerm D] getNet]
    while {$d_net ne "NULL"} {
      set driver NULL
      foreach candidate [$d_net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} break
      set d_net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL" || [$driver findITerm SCD] eq "NULL"} continue
    if {[clock_port [$driver findITerm CLK]] eq [clock_port [$flop findITerm CLK]]} continue
    # Held data taken on a synchronized enable feeds logic, not a second stage, so it is no
    # synchronizer and may sit anywhere in a chain.
    set loads {}
    foreach iterm [[[data_output $flop] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    incr first_stages
    set following [lindex $chain [expr {$position + 1}]]
    set feeds [expr {$following ne "" && [[$following findITerm D] getNet] eq [[data_output $flop] getNet]}]
    if {!$feeds} {
      lappend faults "chain $index leaves synchronizer stage [$flop getName] to another flop"
    }
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
if {$unchained > 0} {
  lappend faults "$unchained scan flops in no chain"
}
result [expr {[llength $faults] == 0}] "scan chains" \
  [expr {[llength $faults] ? [join [lrange $faults 0 7] "; "] : "[llength $chain_clocks] chains of [join $lengths {, }] flops, clocks [join [lsort -unique $chain_clocks] { and }], $first_stages synchronizer first stages each followed by its second"}]

puts "$passed passed, $open open, $failed failed"
if {$failed > 0} {
  exit 1
}
