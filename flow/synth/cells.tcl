source build/tech/setup.tcl

read_lef $tech_lef
read_lef $tech_cell_lef
read_lef $tech_sram_lef
foreach lib $tech_slow_libs {
  read_liberty $lib
}
read_verilog build/synth/mtd.v
link_design mtd

# TALLY BY UNIT
proc count {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $cell] 1
}

set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set kind cells
  if {$master eq $tech_sram} {
    set kind macros
  }
  set area [get_property [get_lib_cells */$master] area]
  if {![dict exists $units $unit]} {
    dict set units $unit {}
  }
  dict update units $unit counts {
    dict incr counts $kind
    dict set counts ${kind}_area [expr {[count $counts ${kind}_area] + $area}]
    if {$kind eq "cells" && [dict exists $flops $name]} {
      dict incr counts flops
    }
    if {[get_property [get_lib_cells */$master] is_buffer]} {
      dict incr counts buffers
    }
  }
}

# REPORT
set total {}
set rows {}
foreach unit [lsort [dict keys $units]] {
  set counts [dict get $units $unit]
  foreach key {cells flops buffers cells_area macros macros_area} {
    dict set total $key [expr {[count $total $key] + [count $counts $key]}]
  }
  if {[count $counts cells] == 0} {
    continue
  }
  lappend rows [format "%-20s %8d %8d %8d %12.1f" $unit [count $counts cells] [count $counts flops] \
    [count $counts buffers] [count $counts cells_area]]
}

set out [open build/synth/cells.txt w]
puts $out [format "cells %d flops %d buffers %d cell_area_um2 %.1f macros %d macro_area_um2 %.1f" \
  [count $total cells] [count $total flops] [count $total buffers] [count $total cells_area] \
  [count $total macros] [count $total macros_area]]
puts $out ""
puts $out [format "%-20s %8s %8s %8s %12s" unit cells flops buffers area_um2]
puts $out [join $rows \n]
close $out

puts "cells.txt: [count $total cells] cells, [count $total flops] flops, [count $total macros] macros"
if {[count $total macros] != 8} {
  error "expected 8 macros of $tech_sram, found [count $total macros]"
}
