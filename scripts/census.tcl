source [file join [file dirname [info script]] .. flow pnr procs.tcl]

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_file $::env(CENSUS_REPORT)
set step [dbu 100.0]

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CENSUS_DB) holds no gcell grid, so it was not globally routed"
}
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]

proc cell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

proc nearest_line {lines value} {
  set index [cell_index $lines $value]
  if {abs([lindex $lines [expr {$index + 1}]] - $value) < abs([lindex $lines $index] - $value)} {
    incr index
  }
  return $index
}

# PLACES
# The band lies between the strips. The west region runs from the core's west edge to the strips,
# and each gap is cut at its mouth on the band.
set core [$block getCoreArea]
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
set strips_west [tcl::mathfunc::min {*}[lmap box [concat $north $south] {$box xMin}]]
set strips_east [tcl::mathfunc::max {*}[lmap box [concat $north $south] {$box xMax}]]

# A cut is a grid line and the span of gcells along it. Upright cuts are crossed on the horizontal
# layers, level cuts on the vertical ones.
set cuts {}
for {set x $strips_west} {$x < $strips_east} {incr x $step} {
  set line [nearest_line $grid_x $x]
  lappend cuts [list "band x [format %.0f [um [lindex $grid_x $line]]]" upright $line \
    [cell_index $grid_y $band_low] [cell_index $grid_y [expr {$band_high - 1}]]]
}
for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax]} {incr y $step} {
  set line [nearest_line $grid_y $y]
  lappend cuts [list "west y [format %.0f [um [lindex $grid_y $line]]]" level $line \
    [cell_index $grid_x [$core xMin]] [cell_index $grid_x [expr {$strips_west - 1}]]]
}
# The cross's column, from the north edge to the south edge, is cut like the west region.
if {[block_property cross] > 0.5} {
  set column_x0 [[lindex $north 1] xMax]
  set column_x1 [[lindex $north 2] xMin]
  for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax]} {incr y $step} {
    set line [nearest_line $grid_y $y]
    lappend cuts [list "column y [format %.0f [um [lindex $grid_y $line]]]" level $line \
      [cell_index $grid_x $column_x0] [cell_index $grid_x [expr {$column_x1 - 1}]]]
  }
}
foreach strip {north south} {
  set boxes [set $strip]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] number {1 2 3} {
    set mouth [expr {$strip eq "north" ? [$left yMin] : [$left yMax]}]
    lappend cuts [list "$strip gap $number" level [nearest_line $grid_y $mouth] \
      [cell_index $grid_x [$left xMax]] [cell_index $grid_x [expr {[$right xMin] - 1}]]]
  }
}

# LOGICAL NETS
# Buffers, inverters and delay cells added by the flow carry no unit in their names, so a net is
# followed through them to the cells that the netlist connected.
proc census_unit {name} {
  set unit [unit_of $name]
  if {$unit eq ""} {
    regexp {^\\?(u_[a-z0-9_]+)[./]} $name -> unit
  }
  return $unit
}

proc transparent {inst} {
  if {[census_unit [$inst getName]] ne ""} {
    return 0
  }
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

array set parent {}
proc find {net} {
  while {$::parent($net) ne $net} {
    set ::parent($net) $::parent($::parent($net))
    set net $::parent($net)
  }
  return $net
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set parent($net) $net
  lappend signal_nets $net
}
foreach inst [$block getInsts] {
  if {![transparent $inst]} continue
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists parent($net)]} continue
    lappend ends [find $net]
  }
  if {[llength $ends] == 2 && [lindex $ends 0] ne [lindex $ends 1]} {
    set parent([lindex $ends 0]) [lindex $ends 1]
  }
}

# Each logical net gets its driver's unit and name and its loads' units. Scan inputs are counted
# apart, since the chains are stitched by location.
proc unit_label {name} {
  set unit [census_unit $name]
  if {$unit eq ""} {
    return flow
  }
  regsub {^u_sram_s([01])_b[0-3]$} $unit {sram_s\1} unit
  return $unit
}

proc bus_name {name} {
  regsub -all {\\} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

array set driver {}
array set loads {}
array set scan_only {}
foreach net $signal_nets {
  set root [find $net]
  foreach bterm [$net getBTerms] {
    set port [bus_name [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver($root) [list port $port]
    } else {
      lappend loads($root) port
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[transparent $inst]} continue
    set unit [unit_label [$inst getName]]
    if {[$iterm isOutputSignal]} {
      set driver($root) [list $unit [bus_name [$net getName]]]
    } elseif {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SCD|SCE)$} $pin]} {
        lappend scan_only($root) $unit
      } elseif {![regexp {^DIODE$} $pin]} {
        lappend loads($root) $unit
      }
    }
  }
}

proc label {root} {
  if {[info exists ::driver($root)]} {
    lassign $::driver($root) from bus
  } else {
    set from undriven
    set bus [bus_name [$root getName]]
  }
  if {[info exists ::loads($root)]} {
    set to [lsort -unique $::loads($root)]
    if {[llength $to] > 1} {
      set to [lsearch -all -inline -not -exact $to $from]
    }
    set pair "$from > [join $to ,]"
  } elseif {[info exists ::scan_only($root)]} {
    set pair "$from > scan chain"
  } else {
    set pair "$from > none"
  }
  return [list $pair $bus]
}

# CROSSINGS
# A net crosses a grid line where its guide covers the gcells on both sides of it in one row of a
# layer that runs across the line.
set across(upright) {met1 met3}
set across(level) {met2 met4}
foreach cut $cuts {
  set crossing([lindex $cut 0]) [dict create]
}
foreach net $signal_nets {
  set covered [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set column0 [cell_index $grid_x [$box xMin]]
    set column1 [cell_index $grid_x [expr {[$box xMax] - 1}]]
    set row0 [cell_index $grid_y [$box yMin]]
    set row1 [cell_index $grid_y [expr {[$box yMax] - 1}]]
    dict lappend covered $layer [list $column0 $column1 $row0 $row1]
  }
  if {[dict size $covered] == 0} continue
  foreach cut $cuts {
    lassign $cut name kind line low high
    set found 0
    foreach layer $across($kind) {
      if {![dict exists $covered $layer]} continue
      set before {}
      set after {}
      foreach box [dict get $covered $layer] {
        lassign $box column0 column1 row0 row1
        if {$kind eq "upright"} {
          set along [list $row0 $row1]
          set from $column0
          set to $column1
        } else {
          set along [list $column0 $column1]
          set from $row0
          set to $row1
        }
        lassign $along along0 along1
        if {$along1 < $low || $along0 > $high} continue
        if {$from <= $line - 1 && $to >= $line - 1} {
          lappend before $along0 $along1
        }
        if {$from <= $line && $to >= $line} {
          lappend after $along0 $along1
        }
      }
      foreach {a0 a1} $before {
        foreach {b0 b1} $after {
          if {$a0 <= $b1 && $b0 <= $a1} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} break
    }
    if {$found} {
      dict set crossing($name) [find $net] 1
    }
  }
}

# TRACKS
# The tracks that cross a cut on its layers, less the global router's reserve.
set adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
proc budget {kind line low high} {
  if {$kind eq "upright"} {
    set length [expr {[lindex $::grid_y [expr {$high + 1}]] - [lindex $::grid_y $low]}]
  } else {
    set length [expr {[lindex $::grid_x [expr {$high + 1}]] - [lindex $::grid_x $low]}]
  }
  set tracks 0
  foreach layer_name $::across($kind) {
    set layer [$::tech findLayer $layer_name]
    set tracks [expr {$tracks + floor(floor(double($length) / [$layer getPitch]) * (1 - [dict get $::adjustments $layer_name]))}]
  }
  return [list [um $length] $tracks]
}

# REPORT
set lines [list "census of $::env(CENSUS_DB)" ""]
lappend lines [format "%-16s %8s %7s %7s" cut "cut um" budget nets]
foreach cut $cuts {
  lassign $cut name kind line low high
  lassign [budget $kind $line $low $high] length tracks
  lappend lines [format "%-16s %8.1f %7.0f %7d" $name $length $tracks [dict size $crossing($name)]]
}
foreach cut $cuts {
  set name [lindex $cut 0]
  set pairs [dict create]
  set buses [dict create]
  foreach root [dict keys $crossing($name)] {
    lassign [label $root] pair bus
    dict incr pairs $pair
    dict incr buses "$pair : $bus"
  }
  lappend lines "" "$name: [dict size $crossing($name)] nets"
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    lappend lines [format "  %5d  %s" $count $pair]
  }
  lappend lines "  widest buses"
  foreach {bus count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $buses] 0 39] {
    lappend lines [format "  %5d  %s" $count $bus]
  }
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 [expr {[llength $cuts] + 3}]] \n]
