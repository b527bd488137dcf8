# MACRO CROSSINGS
# Shared by the route stage, before the router's first pass, and the ECO stage.
# Global route may leave a net across a macro when the channels around it are full: it counts the
# macro's tracks as overflow rather than as a wall. The router then cannot place that net's wires
# without shorts to the macro. Each such net gets new guides along a path of gcells that avoids
# the macros, found by a breadth-first search from its driver to each sink in turn, on met1 to
# met4 in every gcell of the path and on li1 at its pins, and its wires are removed.
proc gcell_index {edges value} {
  set index [lsearch -sorted -integer -bisect $edges $value]
  return [expr {max($index, 0)}]
}

proc macro_crossing_nets {margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [macros] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {met1 met2 met3 met4}} continue
      set box [$guide getBox]
      set hit 0
      foreach macro $boxes {
        lassign $macro x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend crossing $net
        break
      }
    }
  }
  return $crossing
}

proc reroute_around_macros {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set nx [llength $xs]
  set ny [llength $ys]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  # A gcell whose centre lies on a macro is closed.
  array set closed {}
  foreach inst [macros] {
    set box [$inst getBBox]
    for {set i [gcell_index $xs [$box xMin]]} {$i < $nx && [lindex $xs $i] < [$box xMax]} {incr i} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      if {$cx <= [$box xMin] || $cx >= [$box xMax]} continue
      for {set j [gcell_index $ys [$box yMin]]} {$j < $ny && [lindex $ys $j] < [$box yMax]} {incr j} {
        set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        if {$cy > [$box yMin] && $cy < [$box yMax]} {
          set closed($i,$j) 1
        }
      }
    }
  }
  set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
  set li1 [$tech findLayer li1]
  foreach net $nets {
    # Pins, driver first.
    set cells {}
    set driver ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set cell [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[$iterm isOutputSignal]} {
        set driver $cell
      } else {
        lappend cells $cell
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend cells [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {$driver eq ""} {
      set driver [lindex $cells 0]
      set cells [lrange $cells 1 end]
    }
    array unset tree
    array set tree [list [join $driver ,] 1]
    foreach target $cells {
      set key [join $target ,]
      if {[info exists tree($key)]} continue
      # Breadth-first search from every gcell of the tree so far.
      array unset from
      set frontier {}
      foreach cell [array names tree] {
        set from($cell) ""
        lappend frontier $cell
      }
      set found 0
      while {[llength $frontier] > 0 && !$found} {
        set next {}
        foreach cell $frontier {
          lassign [split $cell ,] i j
          foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set a [expr {$i + $di}]
            set b [expr {$j + $dj}]
            if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny} continue
            set neighbour $a,$b
            if {[info exists from($neighbour)]} continue
            if {[info exists closed($neighbour)] && $neighbour ne $key} continue
            set from($neighbour) $cell
            if {$neighbour eq $key} {
              set found 1
              break
            }
            lappend next $neighbour
          }
          if {$found} break
        }
        set frontier $next
      }
      if {!$found} {
        error "no path of open gcells for net [$net getName]"
      }
      for {set cell $key} {$cell ne "" && ![info exists tree($cell)]} {set cell $from($cell)} {
        set tree($cell) 1
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach cell [array names tree] {
      lassign [split $cell ,] i j
      set rect [odb::Rect]
      $rect init [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
    foreach cell [concat [list $driver] $cells] {
      lassign $cell i j
      set rect [odb::Rect]
      $rect init [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]
      odb::dbGuide_create $net $li1 $li1 $rect 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "macro crossing: [$net getName] rerouted around the macros over [array size tree] gcells"
  }
}
