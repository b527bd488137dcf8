# ROUTER RUNS
# Shared by the route stage's antenna session and the ECO stage.
# The router can stop with DRT-1231 on a pin without an access point, on a net that the run did
# not touch: u_sram_s1_b1/u_macro/dout1[26] in the first ECO round on the CUGR route, and a
# flop's SET_B pin after the antenna repair of the mouth corner trial. The pins that its
# messages name lose their nets' wires and the router runs again, up to three times.
proc route_with_retries {drc_report} {
  set block [ord::get_db_block]
  set handled {}
  for {set attempt 1} {1} {incr attempt} {
    # The router's messages are kept, since the log file is not yet written when it stops.
    set text ""
    if {![catch {tee -variable text [list detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) \
                   -save_guide_updates -output_drc $drc_report -verbose 1]} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error "detailed route stopped: $message"
    }
    set found 0
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin in $handled} continue
      lappend handled $pin
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "the router names pin $pin, whose instance the database does not hold"
      }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the router names pin $pin, which has no net in the database"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "route: pin $pin had no access point, net [[$iterm getNet] getName] loses its wires"
      incr found
    }
    if {$found == 0} {
      error "detailed route stopped with DRT-1231 on pins already handled"
    }
  }
}

# STALLED ROUTES
# On a routed database the router keeps the wires that it reads and routes the nets without wires
# between them. When those nets cannot all be placed there, the count can stop falling while it is
# still above the hundred violations under which the router turns to its guide and "stubborn"
# passes: after the antenna diodes on the mouth corner trial's clean route it stayed at 3,004 from
# the 19th pass to the 64th, with passes of no time (runs/antenna_session.rst). The nets that the
# violations name then lose their wires too, in a new session from the database on disk, and the
# router runs again (the route stage's clear step). Returns the number of nets.
proc clear_named_nets {drc_report} {
  set block [ord::get_db_block]
  set file [open $drc_report]
  set text [read $file]
  close $file
  set named [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    # The report keeps the escapes of a name's brackets; a plain name is looked up without.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "the router's report names net $name, which the database does not hold"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set named [$net getName] $net
    }
  }
  if {[dict size $named] == 0} {
    error "the router's report $drc_report names no signal net"
  }
  foreach net [dict values $named] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: [regexp -all -line {^violation type} $text] violations left, the [dict size $named] nets that they name lose their wires"
  return [dict size $named]
}
