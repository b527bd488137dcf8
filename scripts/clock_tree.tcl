source [file join [file dirname [info script]] .. flow pnr procs.tcl]
source [file join [file dirname [info script]] parasitics_procs.tcl]

set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  error "CLOCK_CORNER is '$corner', not slow or fast"
}
set work $::env(CLOCK_TREE_DIR)
file mkdir $work
set report $work/clock_tree_$corner.rpt
file delete $report

# ONE CORNER
# Each corner gets a session of its own, because with both corners loaded the arrivals gathered
# per pin mix the corners.
set database $pnr_dir/final.odb
set spef [expr {$corner eq "slow" ? $::env(SPEF_MAX) : $::env(SPEF_MIN)}]
set libs [expr {$corner eq "slow" ? $tech_slow_libs : $tech_fast_libs}]
check_spef_source $database $spef
read_db $database
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# Parasitics are read before the constraints, and a SPEF name that the netlist lacks is only a
# warning, so the log is read back.
tee -variable log [list read_spef -corner $corner $spef]
set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|[Ww]arning:|[Ee]rror:|not found).*$} $log]
if {[llength $faults] > 0} {
  error "read_spef $spef:\n[join [lrange $faults 0 19] \n]"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REGISTER AND MACRO CLOCK PINS
# Arrivals are those of the active edge, midway between early and late, so the derates cancel.
set arrival [dict create]
set members [dict create]
set register_of [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set arrival $clock $name [expr {[dict get $corners $corner] * 1e9}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict lappend members [list $clock macros] $name
    } else {
      dict lappend members [list $clock registers] $name
      dict set register_of [get_full_name [$pin instance]] [list $clock $name]
    }
  }
}
if {[dict size $arrival] == 0} {
  error "no clock reaches a register"
}

# CLOCK GATES
# The register latencies leave out the gates, since their output is a clock. The trees are
# walked from the clock ports, and a cell other than a buffer or an inverter that passes the
# clock on is a gate, whose rising clock edge is taken.
set pending {}
foreach clock [all_clocks] {
  lappend pending {*}[get_property $clock sources]
}
set gates [dict create]
while {[llength $pending] > 0} {
  set pin [lindex $pending end]
  set pending [lreplace $pending end end]
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {wire combinational} || ![sta::is_clock [$edge to_pin]]} continue
    if {[$edge role] eq "combinational"} {
      set cell [[$pin instance] liberty_cell]
      if {![$cell is_buffer] && ![$cell is_inverter]} {
        dict set gates [get_full_name $pin] $pin
      }
    }
    lappend pending [$edge to_pin]
  }
  $edges finish
}
dict for {name pin} $gates {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict set arrival $clock $name [expr {[dict get $corners $corner] * 1e9}]
    dict lappend members [list $clock gates] $name
  }
}

# PORT REGISTERS
# A port register takes its D from an interface's inputs, or drives its outputs, through logic
# alone. The core reset is asynchronous and bounded apart, and the test inputs are held by case
# analysis, so they belong to no interface. The fabric reset is timed with the AHB inputs.
set interfaces {
  burst {in_*}
  map {mapin_* mapout_*}
  reports {rpt_*}
  ahb {ahb_* hresetn}
  scan {scan_in* scan_out*}
}
set outside {rst_core_n scan_en scan_mode}
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name in $outside || $name in $clock_ports} continue
  set found 0
  foreach {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "port $name belongs to no interface"
  }
}

foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "no port matches the $interface interface ($patterns)"
  }
  set ends {}
  if {[llength $inputs] > 0} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set seen [dict create]
  foreach pin $ends {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $register_of $inst] || [dict exists $seen $inst]} continue
    dict set seen $inst 1
    lassign [dict get $register_of $inst] clock name
    dict lappend members [list $clock $interface] $name
  }
}

# FIGURES
# All sinks are the register and macro clock pins. The gates lead their registers by design, so
# they stay a group of their own. The offset is the largest distance from the mean of the
# clock's registers.
set figures [dict create]
set lines [list [format "%-9s %-10s %6s %8s %8s %8s %8s %8s" clock sinks count min mean max skew offset]]
foreach clock [dict keys $arrival] {
  set all {}
  foreach group {registers macros} {
    if {[dict exists $members [list $clock $group]]} {
      lappend all {*}[dict get $members [list $clock $group]]
    }
  }
  dict set members [list $clock all] $all
  set values [lmap name [dict get $members [list $clock registers]] {dict get $arrival $clock $name}]
  set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach group [concat {registers macros gates all} [dict keys $interfaces]] {
    if {![dict exists $members [list $clock $group]]} continue
    set values [lmap name [dict get $members [list $clock $group]] {dict get $arrival $clock $name}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $register_mean)}}]]
    dict set figures $clock $group [dict create insertion $high skew [expr {$high - $low}]]
    lappend lines [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] \
      $low $mean $high [expr {$high - $low}] $offset]
  }
}
lappend lines "" "Clock arrival in ns at the $corner corner, midway between early and late. Skew is the latest" \
  "less the earliest arrival, offset the largest distance from the mean of the clock's registers." \
  "database    $database" "parasitics  $spef" "constraints $::env(SDC)" ""

# TARGETS
# Each target is a clock, a corner (slow, fast or both), a group of sinks, a figure and its limit
# in ns. Insertion is the latest arrival in the group, skew the latest less the earliest.
set targets $::env(CLOCK_TARGETS)
if {[llength $targets] == 0 || [llength $targets] % 5 != 0} {
  error "CLOCK_TARGETS is not a list of clock, corner, sinks, figure and limit: '$targets'"
}
set checked 0
set misses 0
foreach {clock target_corner group figure limit} $targets {
  if {$target_corner ni {slow fast both} || $figure ni {insertion skew} || ![string is double -strict $limit]} {
    error "target '$clock $target_corner $group $figure $limit' is not a clock, a corner, sinks, insertion or skew, and ns"
  }
  if {$target_corner ni [list $corner both]} continue
  incr checked
  set label [format "%-9s %-10s %-9s" $clock $group $figure]
  if {![dict exists $figures $clock $group]} {
    lappend lines "FAIL $label no such sinks"
    incr misses
    continue
  }
  set value [dict get $figures $clock $group $figure]
  set met [expr {$value <= $limit + 1e-9}]
  lappend lines [format "%s %s %7.3f ns, target %.2f ns" [expr {$met ? "PASS" : "FAIL"}] $label $value $limit]
  if {!$met} {
    incr misses
  }
}
if {$checked == 0} {
  lappend lines "FAIL no target at the $corner corner"
  incr misses
}
lappend lines [expr {$misses ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$misses > 0} {
  error "$misses clock tree targets missed at the $corner corner"
}
