set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

# TECHNOLOGY
source $::env(TECH_SETUP)
foreach name {tech_lef tech_cell_lef tech_sram_lef tech_slow_libs tech_fast_libs tech_dont_use_cells} {
  if {![info exists $name]} {
    error "the technology set-up $::env(TECH_SETUP) defines no $name"
  }
}
set site unithd

# A setting of the floorplan trials, from the environment.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# UNITS BY REGION
set unit_regions {
  west {u_in_stage u_window0 u_window1 u_fft0 u_fft1 u_ahb_regs}
  band {u_power0 u_power1 u_log u_detect u_map_ctrl u_rpt_out}
}

# The two channels' units come out of a generate loop as g_channel[N].u_fft and so on.
proc unit_of {name} {
  if {[regexp {^\\?g_channel\\?\[([0-9])\\?\]\.(u_[a-z]+)[./]} $name -> channel unit]} {
    return $unit$channel
  }
  if {[regexp {^\\?(u_[a-z_]+[0-9]*)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc region_of {name} {
  set unit [unit_of $name]
  dict for {region units} $::unit_regions {
    if {$unit in $units} {
      return $region
    }
  }
  return other
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_property {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the database has no floorplan figure $name"
  }
  return [$property getValue]
}

proc set_block_property {name value} {
  set block [ord::get_db_block]
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# LIBERTY AND CONSTRAINTS
proc read_corners {} {
  define_corners slow fast
  foreach lib $::tech_slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::tech_fast_libs {
    read_liberty -corner fast $lib
  }
}

# A constraint that matches nothing is only a warning in OpenSTA, so the log is read back.
proc read_constraints {} {
  tee -variable log [list read_sdc $::env(SDC)]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|matched no).*$} $log]
  if {[llength $unmatched] > 0} {
    error "constraints that match nothing in $::env(SDC):\n[join $unmatched \n]"
  }
}

proc check_constraints {stage} {
  set errors [sta::check_timing_cmd 0 0 0 1 1 1 1]
  set report [open $::report_dir/${stage}_check_setup.rpt w]
  foreach error $errors {
    puts $report [lindex $error 0]
    foreach object [lrange $error 1 end] {
      puts $report "  $object"
    }
  }
  close $report
  if {[llength $errors] > 0} {
    error "check_setup found [llength $errors] kinds of fault, see $::report_dir/${stage}_check_setup.rpt:\n[join [lmap error $errors {lindex $error 0}] \n]"
  }
}

proc open_stage {odb} {
  read_db $odb
  read_corners
}

proc write_report {name lines} {
  set file [open $::report_dir/$name.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

proc write_stage {stage} {
  write_db $::pnr_dir/$stage.odb.partial
  file rename -force $::pnr_dir/$stage.odb.partial $::pnr_dir/$stage.odb
}

# SCAN TWINS
# A flop's scan twin has the same name with an s in front (dfrtp_2, sdfrtp_2), or se for edfxtp.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*__)(e?df[a-z]+)_([0-9]+)$} $name -> prefix family drive]} {
    return NULL
  }
  set db [ord::get_db]
  foreach candidate [list $drive 2 4 1] {
    set twin [$db findMaster ${prefix}s${family}_$candidate]
    if {$twin ne "NULL" && ![dont_use [$twin getName]]} {
      return $twin
    }
  }
  return NULL
}

proc dont_use {name} {
  foreach pattern $::tech_dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# MACROS
proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_position {inst} {
  if {![regexp {u_sram_s([01])_b([0-3])[./]u_macro$} [$inst getName] -> set bank]} {
    error "macro [$inst getName] is not one of the map SRAMs"
  }
  return [list $set $bank]
}

# The box of one pin of a placed macro.
proc pin_box {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getBBox]
}

# PINS BY EDGE
# The map links enter, and the AHB pins sit, over the logic that reaches from the north edge to
# the south edge without crossing a macro strip: the west region, or the central column.
proc pin_constraints {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west_span [format %.3f-%.3f [block_property link_pins_from_um] [block_property link_pins_to_um]]

  set_io_pin_constraint -region left:* -pin_names [get_ports -quiet in_*]
  set_io_pin_constraint -region right:* -pin_names [get_ports -quiet rpt_*]
  set_io_pin_constraint -region top:$west_span -pin_names [get_ports -quiet {mapin_* mapout_*}]
  set_io_pin_constraint -region bottom:$west_span -pin_names [get_ports -quiet ahb_*]
  # clk_core enters under the middle of the core, near the root of its tree. From the south-west
  # corner its root net took three repeaters and 1.5 ns (35% run of 2692b13).
  set middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]
  set_io_pin_constraint -region bottom:[expr {$middle - 50}]-[expr {$middle + 50}] -pin_names [get_ports -quiet clk_core]
  set_io_pin_constraint -region bottom:* -pin_names [get_ports -quiet {hclk rst_core_n hresetn scan_*}]
}

proc place_ports {} {
  pin_constraints
  place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 1 -min_distance_in_tracks
}
