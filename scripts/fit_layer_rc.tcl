source [file join [file dirname [info script]] .. flow pnr procs.tcl]
source [file join [file dirname [info script]] parasitics_procs.tcl]

set database $pnr_dir/final.odb
set table $::env(PARASITICS_DIR)/layer_rc_nets.tsv
check_spef_source $database $::env(SPEF_MAX)
check_spef_source $database $::env(SPEF_MIN)

open_stage $database
source $::env(RC_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set slow [sta::find_scene slow]
set dbu [$block getDbUnitsPerMicron]

# LAYERS
# The route length lists are indexed by layer number and give lengths for routing layers and
# via counts for cut layers. Each corner's values from the RC file in use go into the table's
# header, in the units of the loaded Liberty, for the layers that the fit leaves as they are.
set header [list \
  "database $database md5 [md5_of $database]" \
  "spef slow $::env(SPEF_MAX) $::env(RCX_RULES_MAX)" \
  "spef fast $::env(SPEF_MIN) $::env(RCX_RULES_MIN)" \
  "rc_file $::env(RC_FILE)" \
  "capacitance_unit [sta::capacitance_ui_sta 1.0]" \
  "resistance_unit [sta::resistance_ui_sta 1.0]"]
set columns {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getRoutingLevel] > 0} {
    lappend columns [list [$layer getNumber] $name length]
  } elseif {[$layer getType] eq "CUT"} {
    lappend columns [list [$layer getNumber] $name count]
  } else {
    continue
  }
  foreach scene {slow fast} {
    set resistance [est::layer_resistance $layer [sta::find_scene $scene]]
    if {[$layer getRoutingLevel] > 0} {
      set capacitance [est::layer_capacitance $layer [sta::find_scene $scene]]
      lappend header [format "layer %s %s %.6e %.6e" $scene $name \
        [sta::resistance_sta_ui [expr {$resistance * 1e-6}]] [sta::capacitance_sta_ui [expr {$capacitance * 1e-6}]]]
    } else {
      lappend header [format "via %s %s %.6e" $scene $name [sta::resistance_sta_ui $resistance]]
    }
  }
}

# GLOBAL ROUTES
# Estimating from the global routes loads them from the database's guides.
estimate_parasitics -global_routing
set global [dict create]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
  dict set global $db_net [grt::route_layer_lengths $db_net]
}
if {[dict size $global] == 0} {
  error "$database holds no routed signal or clock net"
}

# STEINER LENGTHS
# The placement estimate is run with 1 fF and 1 ohm per um, so that each net's wire
# capacitance in fF is its Steiner length in um.
set femtofarad [sta::capacitance_sta_ui 1e-15]
set ohm [sta::resistance_sta_ui 1.0]
set_wire_rc -signal -resistance $ohm -capacitance $femtofarad
set_wire_rc -clock -resistance $ohm -capacitance $femtofarad
estimate_parasitics -placement

# NET TABLE
set file [open $table.partial w]
foreach line $header {
  puts $file "# $line"
}
set names [list name type steiner]
foreach source {global routed} {
  foreach column $columns {
    lappend names $source:[lindex $column 1]
  }
}
puts $file [join $names \t]
set unrouted 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {![dict exists $global $db_net]} {
    if {[$db_net getSigType] in {SIGNAL CLOCK} && [$db_net getITermCount] + [$db_net getBTermCount] > 1} {
      incr unrouted
    }
    continue
  }
  set steiner [expr {[$net wire_capacitance $slow max] / 1e-15}]
  set row [list [$db_net getName] [string tolower [$db_net getSigType]] [format %.3f $steiner]]
  foreach lengths [list [dict get $global $db_net] [drt::route_layer_lengths [$db_net getWire]]] {
    foreach column $columns {
      lassign $column number name kind
      set value [lindex $lengths $number]
      lappend row [expr {$kind eq "length" ? [format %.3f [expr {double($value) / $dbu}]] : $value}]
    }
  }
  puts $file [join $row \t]
}
close $file
file rename -force $table.partial $table
puts "[dict size $global] routed nets written to $table, $unrouted multi-pin nets without routes left out"
