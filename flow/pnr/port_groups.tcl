# Port-register clock groups of the tree stage, sourced by 7_cts.tcl when PORT_GROUPS is 1. It
# runs after the far groups, with the tree's placement parasitics and the flow's constraints
# read, and uses the stage's procedures and group_limit.
#
# Sign-off times the registers on paths from the data inputs or to the outputs against their own
# mean clock arrival (port skew, 0.5 ns). On the route of the tree above, 31 port registers of
# the input stage and the map stream, in the west region, hung on a subtree 0.6 to 0.9 ns after
# that mean at ss, and 0.36 to 0.62 ns after it already at placement. Port registers whose
# latency at the slow corner lies more than port_late after the port registers' mean are grouped
# by place; one behind a clock gate is represented by the gate's clock pin, which moves with all
# its registers. Each group gets a leaf buffer of its own among its sinks, fed through a repeater
# from a net higher in the tree, placed beside the driver that this net already reaches, so that
# the group skips levels of the late subtree. The first try skips one level; a group still late
# goes a level up, one early beyond the limit a level down, and each keeps the level that
# brought it nearest the mean. That subtree grew 0.3 ns later against the mean from placement to
# route, so the limit here is 0.10 ns. Port registers more than port_early before the mean get a
# leaf buffer of their own fed from their leaf net, one level deeper.
set port_late 0.10
set port_early 0.25
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  # Each search's path ends are read before the next search, which frees them.
  foreach {side key} [list -from endpoint -to startpoint] {
    set points [expr {$side eq "-from" ? $inputs : [all_outputs]}]
    foreach path [find_timing_paths $side $points -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [sta::sta_to_db_pin [get_property $path $key]]
      if {$pin ne "NULL" && $pin ne ""} {
        dict set names [[$pin getInst] getName] 1
      }
    }
  }
  return [dict keys $names]
}
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc instance_latencies {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set found [[$iterm getInst] getName] [expr {[dict get $corners slow] * 1e9}]
  }
  return $found
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set latencies [instance_latencies]
set port_names {}
foreach name [port_register_names] {
  if {[dict exists $latencies $name]} {
    lappend port_names $name
  }
}
set port_mean [mean_of [lmap name $port_names {dict get $latencies $name}]]
set port_lines [list [format "port registers of clk_core %d, mean at the slow corner %.3f ns, limit %.2f ns" \
  [llength $port_names] $port_mean $port_late]]
set late {}
set early {}
set represents [dict create]
set gated 0
foreach name $port_names {
  set clk [[$block findInst $name] findITerm CLK]
  if {$port_mean - [dict get $latencies $name] > $port_early} {
    lappend early $clk
  }
  if {[dict get $latencies $name] - $port_mean <= $port_late} continue
  # A register behind a clock gate moves with its gate: the gate's clock pin is the sink.
  set gate [clock_gate_above [$clk getNet]]
  if {$gate ne ""} {
    set clk [$gate findITerm CLK]
    incr gated
  }
  set key [[$clk getInst] getName]/[[$clk getMTerm] getName]
  if {![dict exists $represents $key]} {
    lappend late $clk
  }
  dict lappend represents $key $name
}
proc sink_latency {sinks} {
  set values {}
  foreach sink $sinks {
    foreach name [dict get $::represents [[$sink getInst] getName]/[[$sink getMTerm] getName]] {
      lappend values [dict get $::latencies $name]
    }
  }
  return [mean_of $values]
}
lappend port_lines "late port registers: [llength [join [dict values $represents]]] in [llength $late] sinks, $gated of them behind clock gates, which move with their gates"
lappend port_lines "early port registers: [llength $early]"
set early_count 0
foreach group [groups_by_place $early $group_limit] {
  set old [[lindex $group 0] getNet]
  set master [[net_driver $old] getMaster]
  if {![regexp {__clkbuf_} [$master getName]]} {
    set master [[ord::get_db] findMaster $tech_cts_root_buffer]
  }
  set leaf [clock_leaf $master port_early_$early_count $group]
  [$leaf findITerm A] connect $old
  lassign [group_center $group] cx cy
  $leaf setLocation $cx $cy
  $leaf setPlacementStatus PLACED
  lappend port_lines [format "%-28s %d registers at %.3f ns fed from %s" [$leaf getName] [llength $group] \
    [mean_of [lmap sink $group {dict get $latencies [[$sink getInst] getName]}]] [$old getName]]
  incr early_count
}
# Groups of late registers by place, each with its own leaf buffer at its centre.
set port_groups {}
set port_count 0
foreach group [groups_by_place $late $group_limit] {
  set old [[lindex $group 0] getNet]
  # The chain of nets above the old leaf net, each with its driver: the old leaf buffer's input
  # net first.
  set chain {}
  set net $old
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [net_driver $net] eq ""} break
    lappend chain [list $net [net_driver $net]]
  }
  if {[llength $chain] < 2} {
    lassign [pin_center [lindex $group 0]] gx gy
    lappend port_lines "group of [llength $group] at [um $gx] [um $gy] um left: no net two levels up"
    continue
  }
  set master [[net_driver $old] getMaster]
  set leaf [clock_leaf $master port_$port_count $group]
  lassign [group_center $group] cx cy
  $leaf setLocation $cx $cy
  $leaf setPlacementStatus PLACED
  set repeater [odb::dbInst_create $block $master clkbuf_port_repeater_$port_count]
  set repeater_net [odb::dbNet_create $block clknet_port_repeater_$port_count]
  $repeater_net setSigType CLOCK
  [$repeater findITerm X] connect $repeater_net
  [$leaf findITerm A] connect $repeater_net
  lappend port_groups [dict create repeater $repeater leaf $leaf sinks $group chain $chain level 0 \
    before [sink_latency $group] best "" best_level -1 tried {}]
  incr port_count
}
# Feeding the repeater from the chain's net at index k: that net is driven k + 1 levels above
# the old leaf net, and the repeater sits beside the chain's driver that it already reaches, so
# that the group skips k - 1 levels. Index 1 keeps the depth and gives the group a trunk of its
# own; the first try is index 2.
proc feed_port_group {group level} {
  set chain [dict get $group chain]
  set repeater [dict get $group repeater]
  lassign [lindex $chain $level] net -
  lassign [lindex $chain [expr {$level - 1}]] - beside
  set input [$repeater findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [inst_center $beside] bx by
  $repeater setLocation $bx $by
  $repeater setPlacementStatus PLACED
}
for {set i 0} {$i < [llength $port_groups]} {incr i} {
  set group [lindex $port_groups $i]
  dict set group level [expr {min(2, [llength [dict get $group chain]] - 1)}]
  feed_port_group $group [dict get $group level]
  lset port_groups $i $group
}
# Drivers left without loads are removed.
foreach inst [$block getInsts] {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  set name [$inst getName]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  lappend port_lines "removed $name, left without loads"
}
for {set pass 1} {$pass <= 6} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set latencies [instance_latencies]
  set moved 0
  for {set i 0} {$i < [llength $port_groups]} {incr i} {
    set group [lindex $port_groups $i]
    set level [dict get $group level]
    if {$level == 0} continue
    set now [sink_latency [dict get $group sinks]]
    lappend port_lines [format "%-28s pass %d level %d: %d sinks at %.3f ns (%.3f before)" \
      [[dict get $group leaf] getName] $pass $level [llength [dict get $group sinks]] $now [dict get $group before]]
    if {[dict get $group best] eq "" || abs($now - $port_mean) < abs([dict get $group best] - $port_mean)} {
      dict set group best $now
      dict set group best_level $level
    }
    # Still late, and a level higher is untried: go up. Early beyond the limit at the first try:
    # go down. Otherwise the group keeps the level that brought it nearest the mean.
    dict lappend group tried $level
    set next ""
    if {$now == [dict get $group best]} {
      if {$now - $port_mean > $port_late && $level + 1 < [llength [dict get $group chain]] &&
          [expr {$level + 1}] ni [dict get $group tried]} {
        set next [expr {$level + 1}]
      } elseif {$port_mean - $now > $port_late && $level > 1 && [expr {$level - 1}] ni [dict get $group tried]} {
        set next [expr {$level - 1}]
      }
    }
    if {$next ne ""} {
      dict set group level $next
      feed_port_group $group $next
      incr moved
    } else {
      if {$level != [dict get $group best_level]} {
        feed_port_group $group [dict get $group best_level]
        incr moved
      }
      dict set group level 0
    }
    lset port_groups $i $group
  }
  if {$moved == 0} break
}
detailed_placement
estimate_parasitics -placement
set latencies [instance_latencies]
set values [lmap name $port_names {dict get $latencies $name}]
lappend port_lines [format "after: port registers' mean %.3f ns, from %.3f to %.3f ns" [mean_of $values] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
write_report 7_cts_port_registers $port_lines
