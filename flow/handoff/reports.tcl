# =============================================================================
# reports.tcl : hand-off SDC and path reports of one scene
# =============================================================================

source [file dirname [file normalize [info script]]]/scene.tcl

# =============================================================================
# Constraints as sign-off reads them
# =============================================================================

read_view_constraints

set sdc_file $out_dir/sdc/$view_name.sdc
write_sdc $sdc_file
puts "views: $sdc_file"

# =============================================================================
# Reports
# =============================================================================

proc path_report {args} {
  sta::with_output_to_variable text {
    report_checks {*}$args
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "views: no timed path for report_checks $args"
  }
  return $text
}

set setup_slack [scene_slack default max]
set hold_slack  [scene_slack default min]
set figures [list \
  [format "%-10s %-12s %-6s %10s %12s %10s %12s" level mode corner "setup ps" "setup TNS" "hold ps" "hold TNS"] \
  [format "%-10s %-12s %-6s %10.1f %12.1f %10.1f %12.1f" $design $view_mode $view_corner \
    $setup_slack [scene_tns default max] $hold_slack [scene_tns default min]]]

set stream [open $out_dir/reports/${view_name}_paths.txt w]
puts $stream "$design in mode $view_mode at corner $view_corner, on [file tail $spef]"
puts $stream [string trim $annotation]
puts $stream ""
puts $stream [join $figures "\n"]
puts $stream ""
puts $stream "---- Worst setup path"
puts $stream [path_report -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1]
puts $stream "---- Worst hold path"
puts $stream [path_report -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1]
close $stream
puts "views: [lindex $figures 1]"

# ---- Path through the SRAM --------------------------------------------------

# This comes last, since it leaves the session without derates.
if {$design eq "fse_bank"} {
  source $handoff_dir/sram_path.tcl
}
