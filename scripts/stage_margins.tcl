source [file join [file dirname [info script]] .. flow pnr procs.tcl]
source [file join [file dirname [info script]] parasitics_procs.tcl]

set work $::env(PARASITICS_DIR)
file mkdir $work

# EXTRACTED TIMING
# The final database is timed with the stages' own constraints and propagated clocks, so that
# its WNS compares with theirs. Parasitics are read before the constraints.
set database $pnr_dir/final.odb
open_stage $database
read_extracted $database
set ::clock_tree_built 1
read_constraints
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set file [open $work/extracted_summary.rpt w]
puts $file [format "%-32s %10.3f ns" "setup WNS, slow corner" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $file [format "%-32s %10.3f ns" "setup TNS, slow corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $file [format "%-32s %10.3f ns" "hold WNS, fast corner" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
close $file

# STAGE FIGURES
# A stage writes its summary just before its database, so a summary newer than the database is
# left from a run that failed later.
set stages [list \
  placement $report_dir/6_repair_summary.rpt $pnr_dir/6_repair.odb \
  "clock tree" $report_dir/7_cts_summary.rpt $pnr_dir/7_cts.odb \
  "global route" $report_dir/8_grt_summary.rpt $pnr_dir/8_grt.odb \
  extracted $work/extracted_summary.rpt {}]
set figures {}
foreach {stage summary stage_database} $stages {
  if {![file exists $summary]} {
    error "$stage: $summary does not exist"
  }
  if {$stage_database ne ""} {
    if {![file exists $stage_database]} {
      error "$stage: $stage_database does not exist"
    }
    if {[file mtime $summary] > [file mtime $stage_database]} {
      error "$stage: $summary is newer than $stage_database"
    }
  }
  set file [open $summary]
  set found [regexp -all -inline -line {^setup WNS, slow corner\s+(\S+) ns$} [read $file]]
  close $file
  if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
    error "$stage: $summary does not give one setup WNS at the slow corner"
  }
  lappend figures $stage [lindex $found 1]
}

# MARGINS
# The written margins from each stage to the next, in ns.
set margins {0.50 0.30 0.25}
set lines [list [format "%-14s %12s %14s %12s   %s" stage "setup WNS" "loss to next" margin result]]
set misses {}
foreach {stage wns} [lrange $figures 0 end-2] {next_stage next_wns} [lrange $figures 2 end] margin $margins {
  set loss [expr {$wns - $next_wns}]
  set within [expr {$loss <= $margin + 1e-9}]
  lappend lines [format "%-14s %12.3f %14.3f %12.2f   %s" $stage $wns $loss $margin [expr {$within ? "within" : "OVER"}]]
  if {!$within} {
    lappend misses [format "%s to %s loses %.3f ns, over its margin of %.2f ns" $stage $next_stage $loss $margin]
  }
}
lappend lines [format "%-14s %12.3f" {*}[lrange $figures end-1 end]] ""
lappend lines "setup WNS at the slow corner, in ns, from the stage summaries in $report_dir and the"
lappend lines "extracted timing of $database with $::env(SPEF_MAX) and $::env(SDC)" ""
foreach miss $misses {
  lappend lines "MISS $miss"
}
lappend lines [expr {[llength $misses] ? "STAGE MARGINS FAIL" : "STAGE MARGINS PASS"}]
set file [open $work/stage_margins.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $misses] > 0} {
  error "stage margins exceeded:\n[join $misses \n]"
}
