# =============================================================================
# stage.tcl : stage results and run times
# =============================================================================

proc stage_start {} {
  set ::stage_started [clock milliseconds]
}

# Every stage leaves a database for the next one and a DEF for other tools.
proc save_stage {stage} {
  global results_dir
  write_db  $results_dir/$stage.odb
  write_def $results_dir/$stage.def

  set seconds [expr {([clock milliseconds] - $::stage_started) / 1000.0}]
  lassign [stage_cells] cells area
  set log [open $results_dir/stage_times.txt a]
  puts $log [format "%-20s %8.1f s %8d cells %10.1f um2" $stage $seconds $cells $area]
  close $log
  puts [format "stage %s saved after %.1f s, %d cells of %.1f um2" $stage $seconds $cells $area]
  stage_start
}

# Standard cells and their area, taps included, macros left out.
proc stage_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $cells $area
}

proc write_report {name text} {
  global reports_dir
  set file [open $reports_dir/$name w]
  puts $file $text
  close $file
}
