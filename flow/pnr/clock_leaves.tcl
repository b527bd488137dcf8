# CLOCK LEAVES
# Procedures that the tree, global-route and ECO stages share to find and cut the leaf nets of
# the clock trees: a leaf net is driven by a clock buffer and reaches at least one sink that is
# no clock buffer or inverter.

proc is_clock_cell {master} {
  return [expr {[$master getName] in [concat $::tech_cts_buffers $::tech_cts_inverters]}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock buffer clkbuf_NAME of the given master that drives a new clock net clknet_NAME, to
# which the sinks are moved; its input is left for the caller.
proc clock_leaf {master name sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $inst
}

proc group_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc leaf_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_clock_cell [[$iterm getInst] getMaster]]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Load in pF at the slow corner and the worst rise slew at a load pin in ns.
proc leaf_figures {net} {
  set driver [net_driver $net]
  set sta_net [get_nets -of_objects [sta::find_pin [$driver getName]/X]]
  set load [expr {[$sta_net capacitance [sta::find_scene slow] max] * 1e12}]
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set value [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return [list $load $slew]
}

# Pins cut into count groups of about equal size, each cut across the longer side.
proc split_groups {pins count} {
  if {$count <= 1 || [llength $pins] <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [pin_center $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_center $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 0 [lmap pin $pins {list [lindex [pin_center $pin] $axis] $pin}]] {lindex $entry 1}]
  set first [expr {$count / 2}]
  set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($first) / $count)))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# A leaf cut into the given groups of its load pins: its buffer keeps the first group and moves
# to its centre, and every other group gets a copy of the buffer, named from names, at its own
# centre and fed from the same net, so that no sink changes depth. The copies are returned.
proc cut_leaf {net groups names} {
  set buffer [net_driver $net]
  set input [[$buffer findITerm A] getNet]
  lassign [group_center [lindex $groups 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set copies {}
  foreach group [lrange $groups 1 end] name $names {
    set copy [clock_leaf [$buffer getMaster] $name $group]
    [$copy findITerm A] connect $input
    lassign [group_center $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}

# SLOW LEAVES
# Leaves with a clock pin over slew_limit ns at the slow corner on the parasitics that are loaded
# (global-route estimates or extraction), cut by place into enough groups that each would come
# to about 85% of the limit if the slew scaled with the sinks. Antenna diodes on a cut leaf are
# removed, since its wires are laid again, and the antenna repair that follows sets its own.
# Each cut is a line {net loads slew groups}; the copies are named clkbuf_PREFIX_N.
# The worst rise slew in ns at a clock pin of the net: a load that is no clock buffer, clock
# inverter or antenna diode.
proc clock_pin_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[is_clock_cell $master] || [regexp {__diode_} [$master getName]]} continue
    set value [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}

proc slow_leaves {slew_limit} {
  set found {}
  foreach net [leaf_nets] {
    set slew [clock_pin_slew $net]
    if {$slew > $slew_limit} {
      lappend found [list $net $slew]
    }
  }
  return $found
}

proc cut_slow_leaves {slew_limit prefix} {
  set cuts {}
  set copies 0
  foreach entry [slow_leaves $slew_limit] {
    lassign $entry net slew
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__diode_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        continue
      }
      lappend loads $iterm
    }
    if {[llength $loads] < 2} {
      lappend cuts [list [$net getName] [llength $loads] $slew 1]
      continue
    }
    set count [expr {min([llength $loads], max(2, int(ceil($slew / (0.85 * $slew_limit)))))}]
    set groups [split_groups $loads $count]
    set names {}
    foreach group [lrange $groups 1 end] {
      lappend names ${prefix}_$copies
      incr copies
    }
    cut_leaf $net $groups $names
    lappend cuts [list [$net getName] [llength $loads] $slew [llength $groups]]
  }
  return $cuts
}
