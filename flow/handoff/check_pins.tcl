source $::env(TECH_SETUP)

# Runs one read and returns the warning and error lines that it printed.
proc read_faults {args} {
  tee -quiet -variable log $args
  puts -nonewline $log
  return [regexp -all -inline -line -nocase {^.*\m(?:warning|error)\M.*$} $log]
}

proc compare_pins {reference reference_name view view_name} {
  set differences {}
  dict for {name kind} $reference {
    if {![dict exists $view $name]} {
      lappend differences "$name ($kind) is missing from $view_name"
    } elseif {[dict get $view $name] ne $kind} {
      lappend differences "$name is $kind in $reference_name, [dict get $view $name] in $view_name"
    }
  }
  dict for {name kind} $view {
    if {![dict exists $reference $name]} {
      lappend differences "$name ($kind) is in $view_name only"
    }
  }
  puts "$view_name against $reference_name: [dict size $view] pins, [llength $differences] differences"
  foreach difference [lrange $differences 0 19] {
    puts "  $difference"
  }
  return [llength $differences]
}

set faults {}

# KIT VIEWS
read_lef $tech_lef
read_lef $tech_cell_lef
read_lef $tech_sram_lef
foreach lib $tech_typical_libs {
  read_liberty $lib
}

# NETLIST
# Well taps and fillers have no Liberty cell, and only the netlist with supplies holds them.
set netlist $::env(NETLIST)
set supplies $::env(NETLIST_SUPPLIES)
lappend faults {*}[read_faults read_verilog $netlist]
foreach line [read_faults link_design mtd] {
  if {$supplies && [regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]
      && [[[ord::get_db] findMaster $name] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend faults $line
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "mtd"} {
  error "$netlist did not link a design mtd"
}
set netlist_pins [dict create]
foreach bterm [$block getBTerms] {
  dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
}

# ABSTRACT
lappend faults {*}[read_faults read_lef $::env(LEF)]
set master [[ord::get_db] findMaster mtd]
if {$master eq "NULL"} {
  error "$::env(LEF) has no macro mtd"
}
if {[$master getType] ne "BLOCK"} {
  lappend faults "macro mtd in $::env(LEF) is of class [$master getType], not BLOCK"
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  switch [$mterm getSigType] {
    POWER { set kind power }
    GROUND { set kind ground }
    default { set kind [string tolower [$mterm getIoType]] }
  }
  dict set lef_pins [$mterm getName] $kind
}

# The netlist without supplies must match the signal pins, and the netlist with supplies
# shows each supply pin as an inout port.
set expected [dict create]
dict for {name kind} $lef_pins {
  if {$kind in {power ground}} {
    if {$supplies} {
      dict set expected $name inout
    }
  } else {
    dict set expected $name $kind
  }
}
if {[compare_pins $expected LEF $netlist_pins [file tail $netlist]] > 0} {
  lappend faults "the ports of $netlist differ from the pins of $::env(LEF)"
}

# TIMING MODELS
foreach liberty $::env(LIBERTY_FILES) {
  lappend faults {*}[read_faults read_liberty $liberty]
  set library [file rootname [file tail $liberty]]
  set cell [get_lib_cells -quiet $library/mtd]
  if {$cell eq ""} {
    lappend faults "$liberty has no cell mtd in a library $library"
    continue
  }

  # Supply pins come only from the port iterator, and buses are listed by their bits.
  set liberty_pins [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port has_members]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set liberty_pins [get_name $bit] [string map {bidirect inout} [get_property $bit direction]]
    }
  }
  $ports finish
  if {[compare_pins $lef_pins LEF $liberty_pins [file tail $liberty]] > 0} {
    lappend faults "the pins of $liberty differ from those of $::env(LEF)"
  }
}

if {[llength $faults] > 0} {
  error "pin read-back failed:\n[join $faults \n]"
}
set views [list "[file tail $::env(LEF)] ([dict size $lef_pins] pins)" "[file tail $netlist] ([dict size $netlist_pins] ports)"]
foreach liberty $::env(LIBERTY_FILES) {
  lappend views [file tail $liberty]
}
puts "PINS PASS: [join $views {, }]"
