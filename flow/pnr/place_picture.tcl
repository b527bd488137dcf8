read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(PNR_DIR)/6_repair.odb"}]
set block [ord::get_db_block]

proc box {object} {
  return "[$object xMin] [$object yMin] [$object xMax] [$object yMax]"
}

set shapes [open $::env(PNR_DIR)/place_shapes.txt w]
puts $shapes "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes "macro [box [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    puts $shapes "tap [box [$inst getBBox]]"
  } elseif {[$inst getSourceType] eq "TIMING"} {
    puts $shapes "repair [box [$inst getBBox]]"
  } elseif {[regexp {^\\?(?:g_channel\\?\[[0-9]\\?\]\.)?(u_[a-z_]+?)(_s[01]_b[0-3]|[0-9])?[./]} [$inst getName] -> unit]} {
    puts $shapes "$unit [box [$inst getBBox]]"
  } else {
    puts $shapes "top [box [$inst getBBox]]"
  }
}
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
        puts $shapes "$net_name [box $shape]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $shapes "pin [box $shape]"
    }
  }
}
close $shapes
