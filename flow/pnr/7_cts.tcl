source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]

open_stage $pnr_dir/6_repair.odb
read_constraints
source $::env(RC_FILE)
set_dont_use $tech_dont_use_cells
set block [ord::get_db_block]

proc timing_summary {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  write_report ${stage}_summary [list \
    [format "%-32s %10.3f ns" "setup WNS, slow corner" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    [format "%-32s %10.3f ns" "setup TNS, slow corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    [format "%-32s %10.3f ns" "hold WNS, fast corner" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
    [format "%-32s %10.3f ns" "hold TNS, fast corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]]
}

# CLOCK TREES
# The tree's nets get no non-default rule, because with one the resizer stops on them after the
# tree (ODB-0445) and the router fails on them in repair (GRT-0183). Dummy loads are left out,
# since the builder takes them from the plain inverters.
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root_buffer \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# WIRE REPEATERS
# The long-wire repair inside the builder drives a long root net through plain buffers (wire*,
# buf_16 on the 48% floorplan, where clk_core enters at the south-west corner). Each is swapped
# for the clock buffer of the same drive, so that the tree holds clock cells only and the far
# sinks below do not take the repeater for a register.
set swapped 0
foreach port {clk_core hclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*__)buf_([0-9]+)$} $name -> prefix drive]} {
        set clock_master ${prefix}clkbuf_$drive
        if {$clock_master ni $tech_cts_buffers} {
          set clock_master $tech_cts_root_buffer
        }
        $inst swapMaster [[ord::get_db] findMaster $clock_master]
        incr swapped
      }
      set output NULL
      if {[is_clock_cell [$inst getMaster]]} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      } elseif {[regexp {__s?dlclkp_} $name]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "wire repeaters swapped for clock buffers: $swapped"

# DELAY BUFFERS
# The builder pads every branch with chains of delay buffers up to its latest branch, which it
# estimates before the far sinks, the port buffers and legalization move the tree. On the 35%
# layout (run A) that put five clkbuf_16 ahead of the ungated registers, 2.0 ns at ss, and the
# ungated registers then arrived 0.9 ns after the gated ones. The chains are taken out here, and
# the branches are brought to the registers' mean below (BRANCH BALANCE).
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
# The builder names them delaybuf_N_CLOCK, inside the module of the net that they drive.
set delay_buffers [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {(^|/)delaybuf_[0-9]+_}]
foreach name $delay_buffers {
  bypass_buffer [$block findInst $name]
}
puts "delay buffers removed: [llength $delay_buffers]"

# CLOCK PORT BUFFERS
# The tree's root sits among its sinks, far from the port on the south edge, and the port's
# driver alone cannot drive that wire within the slew limit. A root-size clock buffer beside
# each clock pin drives it instead.
foreach port {clk_core hclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {[$box yMax] + [dbu 10.0]}]]
  insert_buffer -buffer_cell $tech_cts_root_buffer -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# FAR SINKS
# The builder moves branch points that fall on a macro into the gaps, and some leaf buffers then
# sit 500 um and more from their sinks in the edge channels. The global router keeps leaf nets on
# the signal layers, so such a net ran a millimetre of met1 and met2 and its registers saw up to
# 900 ps of clock slew (signoff clocks, the 35% run). Sinks more than far_limit from their leaf
# buffer are grouped by place; at 200 um the tree changed in the band too. The first group of a
# buffer whose sinks are all far takes the buffer itself, and every other group gets a copy of
# it, placed among its sinks. Each such buffer is fed by a repeater from the net one level up, so
# that the long wire is a trunk net, which routes on met3 and met4, and the sinks stay as deep in
# the tree as before. Trials showed why: hung on a clock gate's output, the copies delayed its
# registers by 2.5 ns, and hung straight on the upper net, their wires slowed every branch below
# it by 0.4 ns. A driver left without loads is removed.
set far_limit [dbu 350.0]
set group_limit [dbu 100.0]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins grouped by place: each group takes the first pin left and every other pin left within
# limit of it.
proc groups_by_place {pins limit} {
  set groups {}
  while {[llength $pins] > 0} {
    lassign [pin_center [lindex $pins 0]] gx gy
    set group {}
    set rest {}
    foreach pin $pins {
      lassign [pin_center $pin] px py
      if {abs($px - $gx) + abs($py - $gy) <= $limit} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups $group
    set pins $rest
  }
  return $groups
}

set far_moved 0
set far_copies 0
set far_repeaters 0
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
      if {![is_clock_cell [[$iterm getInst] getMaster]]} {
        set leaf 1
      }
    }
  }
  if {$driver eq "" || !$leaf} continue
  set buffer [$driver getInst]
  if {![regexp {__clkbuf_} [[$buffer getMaster] getName]]} continue
  lassign [pin_center $driver] bx by
  set far {}
  foreach sink $sinks {
    lassign [pin_center $sink] sx sy
    if {abs($sx - $bx) + abs($sy - $by) > $far_limit} {
      lappend far $sink
    }
  }
  if {[llength $far] == 0} continue
  set all_far [expr {[llength $far] == [llength $sinks]}]
  incr far_sinks [llength $far]
  set groups [groups_by_place $far $group_limit]
  # The net one level up, where it is driven by a clock buffer, and the place of the leaf
  # buffer's driver on it.
  set input [[$buffer findITerm A] getNet]
  set feed ""
  set parent [net_driver $input]
  if {$parent ne "" && [regexp {__clkbuf_} [[$parent getMaster] getName]]} {
    set grandparent [net_driver [[$parent findITerm A] getNet]]
    if {$grandparent ne "" && [regexp {__clkbuf_} [[$grandparent getMaster] getName]]} {
      set feed [[$parent findITerm A] getNet]
      lassign [inst_center $parent] px py
    }
  }
  # Each group's buffer is driven from the upper net through a repeater beside the leaf
  # buffer's driver, so that the upper net carries one more pin and no long wire. Without an
  # upper net the group's buffer hangs on the leaf buffer's own input.
  set targets {}
  if {$all_far} {
    lappend targets [list $buffer [lindex $groups 0]]
    set groups [lrange $groups 1 end]
    incr far_moved
  }
  foreach group $groups {
    set copy [clock_leaf [$buffer getMaster] far_$far_copies $group]
    lappend targets [list $copy $group]
    incr far_copies
  }
  foreach target $targets {
    lassign $target inst group
    lassign [group_center $group] gx gy
    $inst setLocation $gx $gy
    $inst setPlacementStatus PLACED
    [$inst findITerm A] disconnect
    if {$feed eq ""} {
      [$inst findITerm A] connect $input
      continue
    }
    set name far_repeater_$far_repeaters
    set repeater [odb::dbInst_create $block [$buffer getMaster] clkbuf_$name]
    set repeater_net [odb::dbNet_create $block clknet_$name]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $repeater_net
    [$inst findITerm A] connect $repeater_net
    $repeater setLocation $px $py
    $repeater setPlacementStatus PLACED
    incr far_repeaters
  }
}
set far_removed 0
foreach inst [$block getInsts] {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr far_removed
}
puts "far sinks: $far_sinks sinks beyond [um $far_limit] um, $far_moved leaf buffers moved, $far_copies copies added, $far_repeaters repeaters, $far_removed drivers removed"

# LEGALIZATION
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[regexp {__conb_} [$master getName]]} {
    set_placement_padding -masters [$master getName] -left 1 -right 1
  }
}
detailed_placement

# Clock buffers and inverters serve the trees alone, so the repairs below may not use them.
set_dont_use [concat $tech_cts_buffers $tech_cts_inverters]

# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the constraints are read again once it is marked built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# LEAF LOAD
# The builder runs without sink clustering, so an H-tree leaf takes every sink of its region,
# and the far and port groups are bounded by distance alone. Run E's tree had leaves of up to
# 46 registers or 0.19 pF on one clkbuf_16, and after its route and ECO rounds 119 register
# clock pins were over the 150 ps limit at tt. The tt rise transition of clkbuf_16 reaches
# 150 ps at 0.133 pF (0.123 ns at 0.105 pF, 0.409 ns at 0.402 pF, input slew up to 0.28 ns). A
# leaf is held to 0.120 pF at the placement estimate, 137 ps at its driver, which leaves about
# 13 ps for the wire's own RC. The ss table gives 0.209 ns at that load, so a leaf with a pin
# over 0.21 ns at ss is cut as well, which catches long resistive leaves under the load limit.
set leaf_load_limit 0.120
set leaf_slew_limit 0.210
set leaf_copies 0
set leaf_lines [list [format "%-56s %5s %5s %8s %8s %6s" net stage loads "load pF" "slew ns" groups]]

# A heavy leaf is cut into groups by place. Its buffer keeps the first group and moves to its
# centre, and every other group gets a copy of the buffer at its own centre, fed from the same
# net, so that no sink changes depth. Up to three passes, each on fresh estimates.
proc split_heavy_leaves {stage} {
  global leaf_load_limit leaf_slew_limit
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set split 0
    foreach net [leaf_nets] {
      lassign [leaf_figures $net] load slew
      if {$load <= $leaf_load_limit && $slew <= $leaf_slew_limit} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      set name [$net getName]
      if {[llength $loads] < 2} {
        lappend ::leaf_lines [format "%-56s %5s %5d %8.4f %8.3f %6s" $name $stage 1 $load $slew "left"]
        continue
      }
      # Groups aim at 85% of the limit, so that a cut seldom needs another pass.
      set count [expr {min([llength $loads], max(2, int(ceil($load / (0.85 * $leaf_load_limit)))))}]
      set groups [split_groups $loads $count]
      set names {}
      foreach group [lrange $groups 1 end] {
        lappend names split_$::leaf_copies
        incr ::leaf_copies
      }
      cut_leaf $net $groups $names
      lappend ::leaf_lines [format "%-56s %5s %5d %8.4f %8.3f %6d" $name $stage [llength $loads] $load $slew [llength $groups]]
      incr split
    }
    if {$split == 0} break
    detailed_placement
  }
  estimate_parasitics -placement
}

# The builder leaves some leaf buffers at their H-tree points, up to 300 um from the sinks that
# they drive. In the first run with the leaf cut, two leaves of the second power stage whose
# buffers lay 206 and 237 um west of their registers read 0.072 pF and 0.15 ns at ss with
# placement estimates, but up to 0.139 pF and 0.26 ns on the global-route estimate. A leaf
# buffer more than leaf_offset from the centre of its sinks is therefore moved to that centre,
# so that the long wire belongs to its input net, which reaches no clock pin.
set leaf_offset [dbu 150.0]
set leaf_moves 0
foreach net [leaf_nets] {
  set buffer [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [group_center $sinks] x y
  lassign [pin_center [$buffer findITerm X]] bx by
  if {abs($bx - $x) + abs($by - $y) > $leaf_offset} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_moves
  }
}
puts "leaf buffers moved to the centre of their sinks: $leaf_moves"
if {$leaf_moves > 0} {
  detailed_placement
}

split_heavy_leaves tree

# LATE FAR GROUPS
# A far group's repeater drives its trunk wire and the group's buffer drives the sinks, so the
# group lies as deep in the tree as the leaves beside it but arrives later by the trunk's delay.
# At signoff (35% route, ss) the edge channels' write-enable registers and the report buffer's
# control registers arrived up to 0.84 ns after the port registers' mean, against 0.5. A repeater
# whose sinks' mean latency at the slow corner lies more than far_late after the mean of all
# registers is fed instead from the net one level up, beside that level's driver. The move is
# kept only where it brings the group nearer the mean.
set far_late 0.30
proc register_latencies {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set found [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[dict get $corners slow] * 1e9}]
  }
  return $found
}
proc group_latency {repeater latencies} {
  set values {}
  foreach buffer_pin [[[$repeater findITerm X] getNet] getITerms] {
    if {[$buffer_pin isOutputSignal]} continue
    foreach sink [[[[$buffer_pin getInst] findITerm X] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
      if {[dict exists $latencies $name]} {
        lappend values [dict get $latencies $name]
      }
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set latencies [register_latencies]
set register_mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set far_lines [list [format "register mean at the slow corner %.3f ns, limit %.2f ns" $register_mean $far_late] \
  [format "%-28s %5s %9s %9s %s" repeater pass before after verdict]]
set repeaters {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_far_repeater_* [$inst getName]]} {
    lappend repeaters $inst
  }
}
# A move shortens the group's path by one buffer but lengthens its trunk, so a group may move up
# again in a later pass while each move brings it nearer the mean.
for {set pass 1} {$pass <= 3} {incr pass} {
  set moves {}
  foreach repeater $repeaters {
    set latency [group_latency $repeater $latencies]
    if {$latency eq "" || $latency - $register_mean <= $far_late} continue
    set feed [[$repeater findITerm A] getNet]
    set driver [net_driver $feed]
    if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    set upper_driver [net_driver $upper]
    if {$upper_driver eq "" || ![regexp {__clkbuf_} [[$upper_driver getMaster] getName]]} continue
    set location [$repeater getLocation]
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect $upper
    lassign [inst_center $driver] dx dy
    $repeater setLocation $dx $dy
    lappend moves [list $repeater $feed $location $latency]
  }
  if {[llength $moves] == 0} break
  detailed_placement
  estimate_parasitics -placement
  set latencies [register_latencies]
  set undone 0
  foreach move $moves {
    lassign $move repeater feed location before
    set after [group_latency $repeater $latencies]
    if {abs($after - $register_mean) < abs($before - $register_mean)} {
      set verdict "fed one level up"
    } else {
      [$repeater findITerm A] disconnect
      [$repeater findITerm A] connect $feed
      $repeater setLocation {*}$location
      set verdict "left as it was"
      incr undone
    }
    lappend far_lines [format "%-28s %5d %9.3f %9.3f %s" [$repeater getName] $pass $before $after $verdict]
  }
  if {$undone > 0} {
    detailed_placement
    estimate_parasitics -placement
    set latencies [register_latencies]
  }
}
write_report 7_cts_far_groups $far_lines

# BRANCH BALANCE
# Each branch below the two H-trees is brought to the mean of its clock's registers at ss with
# whole clock buffers: the ungated registers' tree in front of its root, and each gate's
# registers behind the gate, so that the gates' own clock pins stay balanced. A branch more
# than balance_limit before the mean gets one buffer a pass, placed beside the branch's driver,
# and keeps it only where it ends nearer the mean. A branch after the mean is left as it is.
# The mean is the one taken before the first pass: measured again after each pass, it rose
# with every raised branch and pulled the others after it (257 buffers in four passes on the
# unrepaired 48% placement).
set balance_limit 0.15
set balance_count 0

proc clock_sink_latencies {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict set found $clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $found
}

# Register and macro clock pins reached from the given input pins through clock buffers,
# inverters and gates.
proc sinks_below {iterms} {
  set found {}
  while {[llength $iterms] > 0} {
    set iterm [lindex $iterms end]
    set iterms [lreplace $iterms end end]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    if {[is_clock_cell $master]} {
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    } elseif {[regexp {__s?dlclkp_} [$master getName]]} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq ""} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend iterms $load
      }
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Branches as {label loads}: the loads are the pins that a new buffer takes over.
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]]} {
      lappend branches [list "register tree [$inst getName]" [list [$inst findITerm A]]]
    } elseif {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend branches [list "gate [$inst getName]" [net_loads [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $branches
}

set macro_pins [dict create]
foreach inst [macros] {
  foreach pin {clk0 clk1} {
    dict set macro_pins [$inst getName]/$pin 1
  }
}

# The mean of each clock's registers, macro pins left out.
proc register_means {latencies} {
  set means [dict create]
  dict for {clock values} $latencies {
    set registers {}
    dict for {name value} $values {
      if {![dict exists $::macro_pins $name]} {
        lappend registers $value
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  }
  return $means
}
# The clock of a branch's sinks, their mean and their count.
proc branch_mean {loads latencies} {
  set sinks [sinks_below $loads]
  dict for {clock values} $latencies {
    set found {}
    foreach sink $sinks {
      if {[dict exists $values $sink]} {
        lappend found [dict get $values $sink]
      }
    }
    if {[llength $found] > 0} {
      return [list $clock [expr {[tcl::mathop::+ {*}$found] / [llength $found]}] [llength $found]]
    }
  }
  return ""
}

set latencies [clock_sink_latencies]
set means [register_means $latencies]
set balance_lines [list [format "register means at the slow corner before: %s, limit %.2f ns" \
  [join [lmap {clock mean} $means {format "%s %.3f ns" $clock $mean}] ", "] $balance_limit] \
  [format "%-56s %-8s %5s %6s %9s %9s %9s %s" branch clock sinks pass mean before after verdict]]
for {set pass 1} {$pass <= 4} {incr pass} {
  set inserted {}
  foreach branch [clock_branches] {
    lassign $branch label loads
    if {[llength $loads] == 0} continue
    set found [branch_mean $loads $latencies]
    if {$found eq ""} continue
    lassign $found clock before count
    if {[dict get $means $clock] - $before <= $balance_limit} continue
    set net [[lindex $loads 0] getNet]
    set driver [net_driver $net]
    set buffer [clock_leaf [[ord::get_db] findMaster $tech_cts_root_buffer] balance_$balance_count $loads]
    incr balance_count
    [$buffer findITerm A] connect $net
    lassign [inst_center [expr {$driver eq "" ? [[lindex $loads 0] getInst] : $driver}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inserted [list $buffer $label $loads $clock $before $count]
  }
  if {[llength $inserted] == 0} break
  detailed_placement
  estimate_parasitics -placement
  set latencies [clock_sink_latencies]
  set undone 0
  foreach entry $inserted {
    lassign $entry buffer label loads clock before count
    set after [lindex [branch_mean $loads $latencies] 1]
    set mean [dict get $means $clock]
    if {abs($after - $mean) < abs($before - $mean)} {
      set verdict "kept [$buffer getName]"
    } else {
      bypass_buffer $buffer
      set verdict "removed again"
      incr undone
    }
    lappend balance_lines [format "%-56s %-8s %5d %6d %9.3f %9.3f %9.3f %s" $label $clock $count $pass $mean \
      $before $after $verdict]
  }
  if {$undone > 0} {
    detailed_placement
    estimate_parasitics -placement
    set latencies [clock_sink_latencies]
  }
}
lappend balance_lines [format "register means at the slow corner after: %s" \
  [join [lmap {clock mean} [register_means $latencies] {format "%s %.3f ns" $clock $mean}] ", "]]
write_report 7_cts_balance $balance_lines

# PORT REGISTERS
# Port registers far from their own mean clock arrival get leaf buffers of their own, fed from
# higher in the tree, and early ones a leaf one level deeper (port_groups.tcl, PORT_GROUPS = 1 in
# pnr.mk). After the branch balance the input stage's registers still lay up to 0.73 ns after
# the mean on the unrepaired 48% placement, and burst-input skew was 1.04 ns there; the groups
# took it to 0.61 ns.
if {![info exists ::env(PORT_GROUPS)] || $::env(PORT_GROUPS) ni {0 1}} {
  error "PORT_GROUPS is 0 or 1 (pnr.mk)"
}
if {$::env(PORT_GROUPS)} {
  source [file join [file dirname [info script]] port_groups.tcl]
}

# MACRO CLOCK PINS
# The builder puts the macro clock pins on the gates' H-tree, a gate and two levels above the
# registers, so without its delay buffers they arrived 1.1 ns before the registers' mean, and
# chains of four or five buffers in front of each pin were needed to bring them back. Each macro
# clock pin moves instead to a leaf net of the ungated registers' tree, which lies at the
# registers' depth, and the macro tree's buffers left without loads are removed. This comes
# after the port-register groups, which take registers off some leaf nets and so shorten them:
# done before, it left a macro pin alone on such a net, 0.4 ns early.
set register_leaves {}
foreach root [$block getInsts] {
  if {![string match clkbuf_regs_*_clk_core [$root getName]]} continue
  set pending [list [[$root findITerm X] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_clock_cell [[$iterm getInst] getMaster]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend register_leaves $net
    }
  }
}
estimate_parasitics -placement
set register_latency [dict get [clock_sink_latencies] clk_core]
set register_mean [dict get [register_means [dict create clk_core $register_latency]] clk_core]
set leaf_latency [dict create]
foreach net $register_leaves {
  set values {}
  foreach iterm [net_loads $net] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $register_latency $name] && ![dict exists $macro_pins $name]} {
      lappend values [dict get $register_latency $name]
    }
  }
  if {[llength $values] > 0} {
    dict set leaf_latency $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
# Of the leaf nets whose driver lies within macro_reach of the pin, the one nearest the mean is
# taken, else the nearest net.
set macro_reach [dbu 150.0]
set macro_lines [list [format "register mean at the slow corner %.3f ns" $register_mean]]
foreach inst [macros] {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lassign [pin_center $iterm] px py
    set nearest ""
    set best ""
    dict for {net latency} $leaf_latency {
      lassign [pin_center [[net_driver $net] findITerm X]] dx dy
      set distance [expr {abs($px - $dx) + abs($py - $dy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance $latency]
      }
      if {$distance <= $macro_reach &&
          ($best eq "" || abs($latency - $register_mean) < abs([lindex $best 2] - $register_mean))} {
        set best [list $net $distance $latency]
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    lassign $best net distance latency
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    lappend macro_lines [format "%-28s from %-28s to %-36s %6.1f um, leaf at %.3f ns" [$inst getName]/$pin $old \
      [$net getName] [um $distance] $latency]
  }
}
set emptied 1
while {$emptied > 0} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![is_clock_cell [$inst getMaster]] || [$inst findITerm X] eq "NULL"} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr emptied
  }
}
write_report 7_cts_macro_pins $macro_lines

# The port groups and the macro taps add loads to leaf nets, so the leaves are cut again.
split_heavy_leaves taps

estimate_parasitics -placement
timing_summary 7_cts_before

# SETUP REPAIR
# The repair aims at the plan's tree-stage WNS of +0.55 ns (section Stage margins) with 0.05 ns to
# spare, since it can end short of its margin. Without a margin it stops at zero slack: run N's
# tree ended at +0.220 ns, and global route, which loses slack to the tree, then missed its own
# target.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.6

# HOLD REPAIR
# Every other buffer is barred for the hold pass, so that only the delay cells are inserted.
set hold_barred {}
foreach cell [get_lib_cells -filter "is_buffer==1" */*] {
  if {[get_name $cell] ni $tech_hold_cells} {
    lappend hold_barred $cell
  }
}
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
set_dont_use $hold_barred
repair_timing -hold -hold_margin 0.05
unset_dont_use $hold_barred
set_dont_use [concat $tech_dont_use_cells $tech_cts_buffers $tech_cts_inverters]

set hold_cells {}
set wrong {}
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  lappend hold_cells $inst
  if {[[$inst getMaster] getName] ni $tech_hold_cells} {
    lappend wrong "[$inst getName] [[$inst getMaster] getName]"
  }
}
if {[llength $wrong] > 0} {
  error "hold repair inserted cells that are not delay cells:\n[join [lrange $wrong 0 19] \n]"
}

# LEGALIZATION
detailed_placement
# No optimize_mirroring, as in the repair stage.

# The taps pass of the first run with the leaf cut found no leaf over the bounds, but after the
# repairs clknet_port_early_0 read 0.124 pF and 0.28 ns at the macro clock pin that the taps had
# hung on it, so the leaves are cut a last time here.
split_heavy_leaves final
lappend leaf_lines "clock buffers added: $leaf_copies"
write_report 7_cts_leaf_load $leaf_lines
check_placement -verbose

# TREE CELLS
# Walked from each clock port, the tree may hold only clock buffers, clock inverters and clock
# gates, and must end on register and macro clock pins.
set tree_lines {}
set tree_faults {}
foreach port {clk_core hclk} {
  set count [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_clock_cell $master]} {
        dict incr count [$master getName]
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {__s?dlclkp_} [$master getName]] && $pin eq "CLK"} {
        dict incr count [$master getName]
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isBlock] && $pin in {clk0 clk1}} {
        dict incr count "macro clock pins"
      } elseif {[$inst findITerm SCD] ne "NULL" && $pin eq "CLK"} {
        dict incr count "register clock pins"
      } else {
        lappend tree_faults "$port reaches [$inst getName]/$pin ([$master getName])"
      }
    }
  }
  dict for {name number} $count {
    lappend tree_lines [format "%-9s %-36s %6d" $port $name $number]
  }
}
write_report 7_cts_tree_cells $tree_lines
if {[llength $tree_faults] > 0} {
  error "the clock trees hold cells other than clock buffers, inverters and gates:\n[join [lrange $tree_faults 0 19] \n]"
}
if {![regexp {macro clock pins\s+16} [join $tree_lines \n]]} {
  error "the clk_core tree does not reach all 16 macro clock pins"
}

# REPORTS
estimate_parasitics -placement
timing_summary 7_cts
write_report 7_cts_hold_cells [list "delay cells inserted for hold: [llength $hold_cells]"]
tee -quiet -file $report_dir/7_cts_clocks.rpt {report_clock_skew -setup -digits 3}
tee -quiet -append -file $report_dir/7_cts_clocks.rpt {report_clock_skew -hold -digits 3}
tee -quiet -append -file $report_dir/7_cts_clocks.rpt {report_clock_latency -digits 3}

# Latency of every register and macro clock pin, midway between early and late.
set mean_latency [dict create]
set latency_lines [list [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]]
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set groups [dict create registers {} macros {}]
    dict for {pin corners} $pins {
      set group [expr {[regexp {u_macro/clk[01]$} [get_full_name $pin]] ? "macros" : "registers"}]
      dict lappend groups $group [expr {[dict get $corners $corner] * 1e9}]
    }
    dict for {group values} $groups {
      if {[llength $values] == 0} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set mean_latency $clock $corner $group $mean
      lappend latency_lines [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $group [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
}
write_report 7_cts_latency $latency_lines

# CLOCK PIN SLEW
# Register, gate and macro clock pins, walked from the clock ports.
proc clock_pins {} {
  set block [ord::get_db_block]
  set found {}
  set pending [lmap port {clk_core hclk} {[$block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output NULL
      if {[is_clock_cell [$inst getMaster]]} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      } else {
        lappend found $iterm
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
          set output [$inst findITerm GCLK]
        }
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

set pin_slews {}
foreach iterm [clock_pins] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set slew [get_property [sta::find_pin $name] slew_max_rise]
  if {$slew ne ""} {
    lappend pin_slews [list $name $slew [[$iterm getNet] getName]]
  }
}
set pin_slews [lsort -real -decreasing -index 1 $pin_slews]
set over 0
foreach entry $pin_slews {
  if {[lindex $entry 1] > $leaf_slew_limit} {
    incr over
  }
}
set slew_lines [list [format "clock pins %d, over %.3f ns at the slow corner %d" [llength $pin_slews] $leaf_slew_limit $over] "" \
  [format "%-64s %8s %s" pin "slew ns" net]]
foreach entry [lrange $pin_slews 0 19] {
  lassign $entry name slew net
  lappend slew_lines [format "%-64s %8.3f %s" $name $slew $net]
}
lappend slew_lines "" [format "leaf nets over %.3f pF or %.3f ns" $leaf_load_limit $leaf_slew_limit] \
  [format "%-56s %5s %8s %8s" net loads "load pF" "slew ns"]
foreach net [leaf_nets] {
  lassign [leaf_figures $net] load slew
  if {$load > $leaf_load_limit || $slew > $leaf_slew_limit} {
    lappend slew_lines [format "%-56s %5d %8.4f %8.3f" [$net getName] [expr {[llength [$net getITerms]] - 1}] $load $slew]
  }
}
write_report 7_cts_clock_slew $slew_lines

# MACRO CLOCK BALANCE
# A tree builder can clock the macros well ahead of the registers, which no later stage mends, so
# each macro clock pin must lie within 0.75 ns of the registers' mean latency at both corners.
set balance_faults {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
  if {![regexp {u_macro/clk[01]$} [get_full_name $pin]]} continue
  foreach corner {slow fast} {
    set mean [dict get $mean_latency clk_core $corner registers]
    set latency [expr {[dict get $corners $corner] * 1e9}]
    if {abs($latency - $mean) > 0.75} {
      lappend balance_faults [format "%s at %s: %.3f ns against a register mean of %.3f ns" [get_full_name $pin] $corner $latency $mean]
    }
  }
}
if {[llength $balance_faults] > 0} {
  error "macro clock pins off the register tree's latency:\n[join $balance_faults \n]"
}
tee -quiet -file $report_dir/7_cts_setup.rpt {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
tee -quiet -file $report_dir/7_cts_hold.rpt {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3
}
tee -quiet -file $report_dir/7_cts_area.rpt {report_design_area}
tee -quiet -append -file $report_dir/7_cts_area.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_stage 7_cts
