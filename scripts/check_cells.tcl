proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc stop {message} {
  puts "CELLS FAIL: $message"
  exit 1
}

# INPUTS
set database [setting CELLS_DB build/pnr/final.odb]
set netlist [setting CELLS_NETLIST build/synth/mtd.v]
set setup [setting TECH_SETUP build/tech/setup.tcl]
foreach file [list $database $netlist $setup] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

source $setup
foreach name {tech_dont_use_cells tech_cts_buffers tech_cts_inverters tech_cts_root_buffer tech_hold_cells tech_slow_libs tech_sram} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    stop "$setup sets no $name"
  }
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}
foreach lib $tech_slow_libs {
  read_liberty $lib
}
puts "database $database"
puts "set-up   $setup"
puts "netlist  $netlist"

# MASTERS
set kit_prefix sky130_fd_sc_hd__
set clock_buffers [lsort -unique [concat $tech_cts_buffers [list $tech_cts_root_buffer]]]
set physical_kinds {tap {tapvpwrvgnd|tapvgnd2?|tap} fill fill decap decap diode diode}
set delay_pattern "^${kit_prefix}(dlygate|dlymetal|clkdlybuf)\[0-9a-z\]*_\[0-9\]+\$"
set gate_pattern "^${kit_prefix}sdlclkp_\[0-9\]+\$"

set masters [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set physical ""
  dict for {kind stems} $physical_kinds {
    if {[regexp "^${kit_prefix}($stems)_\[0-9\]+\$" $master]} {
      set physical $kind
    }
  }
  set dont_use 0
  foreach pattern $tech_dont_use_cells {
    if {[string match $pattern $master]} {
      set dont_use 1
    }
  }
  set clock_pins {}
  set buffer 0
  set inverter 0
  if {$cell ne ""} {
    set buffer [get_property $cell is_buffer]
    set inverter [get_property $cell is_inverter]
    foreach pin [get_lib_pins -quiet */$master/*] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins [get_name $pin]
      }
    }
  }
  set in_kit [expr {$master eq $tech_sram
    || ([string match ${kit_prefix}* $master] && ($cell ne "" || $physical ne ""))}]
  dict set masters $master [dict create in_kit $in_kit dont_use $dont_use physical $physical \
    buffer $buffer inverter $inverter clock_pins $clock_pins]
}

set faults [dict create]
proc fault {reason detail} {
  dict lappend ::faults $reason $detail
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLOCK NETWORKS
# The flow's port buffer is the buf_4 that 6_repair puts on every data input (buffer_ports).
# That command leaves clock ports alone, so a buf_4 is accepted only directly on a clock port.
set port_buffer ${kit_prefix}buf_4
set tree_fault "cell in a clock network other than a clock buffer, inverter, gate or port buffer"
set clock_nets [dict create]
set roles [dict create]
set reached [dict create]
set network_lines {}
foreach port {clk_core hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "the block has no connected port $port"
  }
  set port_net [$bterm getNet]
  set count [dict create]
  set pending [list $port_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $port
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {[dict get $masters $master physical] ne ""} {
        dict incr count "antenna diodes"
        continue
      }
      if {$pin in [dict get $masters $master clock_pins]} {
        dict set reached $name/$pin 1
        dict incr count [expr {$master eq $tech_sram ? "macro clock pins" : "register clock pins"}]
        continue
      }
      if {[regexp $gate_pattern $master] && $pin eq "CLK"} {
        set role "clock gate"
      } elseif {[dict get $masters $master buffer] || [dict get $masters $master inverter]} {
        if {$master in $clock_buffers} {
          set role "clock buffer"
        } elseif {$master in $tech_cts_inverters} {
          set role "clock inverter"
        } elseif {$master eq $port_buffer && $net eq $port_net} {
          set role "clock port buffer"
        } else {
          set role "clock network fault"
          fault $tree_fault "$port: $name/$pin ($master)"
        }
      } else {
        fault $tree_fault "$port: $name/$pin ($master)"
        continue
      }
      dict set roles $name $role
      dict incr count $role
      lappend pending {*}[output_nets $inst]
    }
  }
  foreach item {"clock port buffer" "clock buffer" "clock inverter" "clock gate" "clock network fault" "antenna diodes" "register clock pins" "macro clock pins"} {
    if {[dict exists $count $item]} {
      lappend network_lines [format "%-9s %-22s %8d" $port $item [dict get $count $item]]
    }
  }
  if {![dict exists $count "register clock pins"]} {
    stop "the trace from $port reaches no register clock pin"
  }
}

# SYNTHESIZED DELAY CELLS
# The netlist is hierarchical, so each delay cell's path is built from the instances above it.
set children [dict create]
set delay_names [dict create]
set module ""
set netlist_cells 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^module\s+(?:\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*))} $line -> escaped plain]} {
    set module $escaped$plain
    continue
  }
  if {![regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} continue
  if {[string match sky130_* $type]} {
    incr netlist_cells
    if {[regexp $delay_pattern $type]} {
      dict lappend delay_names $module $name
    }
  } else {
    dict lappend children $module [list $type $name]
  }
}
close $file

proc synthesized_delays {module prefix} {
  set found {}
  if {[dict exists $::delay_names $module]} {
    foreach name [dict get $::delay_names $module] {
      lappend found $prefix$name
    }
  }
  if {[dict exists $::children $module]} {
    foreach child [dict get $::children $module] {
      lassign $child type name
      lappend found {*}[synthesized_delays $type $prefix$name/]
    }
  }
  return $found
}

set top [$block getName]
if {$netlist_cells == 0 || (![dict exists $children $top] && ![dict exists $delay_names $top])} {
  stop "no cells of module $top read from $netlist"
}
set from_synthesis [dict create]
foreach path [synthesized_delays $top ""] {
  dict set from_synthesis $path 1
}

# CLASSES
set classes [dict create]
set delay_origins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set properties [dict get $masters $master]
  if {![dict get $properties in_kit]} {
    set class "outside the kit"
    fault "master outside sky130_fd_sc_hd and the SRAM macro" "$name ($master)"
  } elseif {[dict get $properties dont_use]} {
    set class "don't use"
    fault "don't-use master" "$name ($master)"
  } elseif {[dict exists $roles $name]} {
    set class [dict get $roles $name]
  } elseif {$master in $clock_buffers || $master in $tech_cts_inverters} {
    set class "clock cell on data"
    fault "clkbuf or clkinv driving a data net" "$name ($master) drives [lmap net [output_nets $inst] {$net getName}]"
  } elseif {[regexp $gate_pattern $master]} {
    set class "clock gate off tree"
    fault "clock gate not reached from clk_core or hclk" "$name ($master)"
  } elseif {$master eq $tech_sram} {
    set class "SRAM macro"
  } elseif {[dict get $properties physical] ne ""} {
    set class "physical [dict get $properties physical]"
  } elseif {[regexp $delay_pattern $master]} {
    set class "delay"
    set on_list [expr {$master in $tech_hold_cells}]
    if {[dict exists $from_synthesis [string map {\\ {}} $name]]} {
      set origin synthesis
    } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
      set origin "hold repair"
    } else {
      set origin "other stage"
    }
    dict incr delay_origins [list $master [expr {$on_list ? "yes" : "no"}] $origin]
    if {!$on_list && $origin ne "synthesis"} {
      fault "delay cell neither on the hold list nor from synthesis" "$name ($master)"
    }
  } elseif {[llength [dict get $properties clock_pins]] > 0} {
    set class "register"
  } else {
    set class "logic"
  }
  dict incr classes [list $class $master]

  # Every register and macro clock pin must hang off a traced network.
  foreach pin [dict get $properties clock_pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ![dict exists $reached $name/$pin]} {
      set net [$iterm getNet]
      fault "register clock pin not reached from clk_core or hclk" \
        "$name/$pin ($master) on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}

# REPORT
set order {"SRAM macro" "register" "clock port buffer" "clock buffer" "clock inverter" "clock gate"
  "delay" "logic" "physical tap" "physical fill" "physical decap" "physical diode"
  "outside the kit" "don't use" "clock network fault" "clock cell on data" "clock gate off tree"}
puts ""
puts [format "%-20s %-42s %8s" class master instances]
set total 0
foreach class $order {
  set rows {}
  dict for {key number} $classes {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [lindex $key 1] $number]
    }
  }
  set sum 0
  foreach row [lsort -index 0 $rows] {
    lassign $row master number
    puts [format "%-20s %-42s %8d" $class $master $number]
    incr sum $number
  }
  if {[llength $rows] > 1} {
    puts [format "%-20s %-42s %8d" $class "all [llength $rows] masters" $sum]
  }
  incr total $sum
}
puts [format "%-20s %-42s %8d" total "" $total]
if {$total != [llength [$block getInsts]]} {
  stop "[llength [$block getInsts]] instances but $total classified"
}

puts ""
puts [format "%-9s %-22s %8s" clock "tree element" count]
puts [join $network_lines \n]

puts ""
puts [format "%-42s %-9s %-12s %8s" "delay cell" "hold list" origin instances]
dict for {key number} $delay_origins {
  puts [format "%-42s %-9s %-12s %8d" {*}$key $number]
}
if {[dict size $delay_origins] == 0} {
  puts "no delay cells"
}
puts "synthesized netlist: $netlist_cells cells, [dict size $from_synthesis] of them delay cells"

puts ""
set reasons {}
dict for {reason details} $faults {
  puts "$reason: [llength $details]"
  foreach detail [lrange $details 0 9] {
    puts "  $detail"
  }
  if {[llength $details] > 10} {
    puts "  and [expr {[llength $details] - 10}] more"
  }
  lappend reasons "$reason ([llength $details])"
}
if {[llength $reasons] > 0} {
  puts "CELLS FAIL: [join $reasons {, }]"
  exit 1
}
puts "CELLS PASS"
