source [file join [file dirname [info script]] procs.tcl]

open_stage $pnr_dir/4_scan.odb
read_constraints
source $::env(RC_FILE)
set_dont_use $tech_dont_use_cells
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# A first pass without the ports lets the pin placer see where their cells want to be.
set density 0.55
global_placement -skip_io -density $density
place_ports
global_placement -timing_driven -density $density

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
# The driver of a pin's net, looking back through buffers that placement may have added.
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
