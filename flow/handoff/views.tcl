# =============================================================================
# views.tcl : hand-off timing view, SDC and reports of one scene
# =============================================================================

set handoff_dir [file dirname [file normalize [info script]]]
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "fse_bank"}]
if {$level ni {fse_bank fse_top}} {
  error "views: unknown level $level"
}
source [file normalize $handoff_dir/../$level/setup.tcl]
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl

set_thread_count $threads

# ---- Scene ------------------------------------------------------------------

set view_mode   [setting HANDOFF_MODE func_aged]
set view_corner [setting HANDOFF_CORNER SS]
if {$view_mode ni {func_aged func_fresh shift_aged shift_fresh}} {
  error "views: unknown mode $view_mode"
}
if {$view_corner ni {SS TT FF}} {
  error "views: unknown corner $view_corner"
}
set view_name ${design}_${view_mode}_$view_corner

set out_dir [file normalize [setting HANDOFF_LEVEL_DIR $project_dir/build/handoff/$design]]
foreach folder {lib sdc reports} {
  file mkdir $out_dir/$folder
}

set database $results_dir/6_final.odb
set spef     $results_dir/6_final.spef
set inputs   [list $database $spef]

# The top takes the partition's hand-off view of the same mode and corner,
# since a functional view holds scan enable low and drops the chains' arcs.
if {$design eq "fse_top"} {
  set bank_view_file [file normalize [setting HANDOFF_BANK_LIB \
    $project_dir/build/handoff/fse_bank/lib/fse_bank_${view_mode}_$view_corner.lib]]
  lappend inputs $bank_view_file
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "views: missing $file"
  }
}

# =============================================================================
# Design
# =============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output, which hides hold misses at the top.
if {$design eq "fse_top"} {
  kit_read_liberty $view_corner $flavours $liberty_macros
  read_liberty $bank_view_file
} else {
  kit_read_liberty $view_corner $flavours $macros
}
read_db $database

# The parasitics go in ahead of the constraints, because the port budgets
# count from the clock arrivals on the extracted wires.
set ::clock_tree_built 1
read_spef $spef
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "views: no parasitic annotation summary for $spef"
}

# An open output (an adder's unused carry) has no wire, so the extraction
# writes no net for it. Only a driver with a load must be annotated, and a
# name that cannot be found is taken as loaded.
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "views: [llength $loaded] loaded drivers without parasitics, such as [join [lrange $loaded 0 2] {, }]"
}
set annotation "[format %d $unannotated] drivers without parasitics, none of them loaded"

# =============================================================================
# Timing model
# =============================================================================

# The constraints are read without any driving cell, since the timing model
# would count a port's driver into every arc from that port.
set ::env(TIMING_VIEW) 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set failed [catch { read_scene_constraints $view_mode $view_corner $sdc_files } message]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {$failed} {
  error $message
}

set lib_file $out_dir/lib/$view_name.lib
write_timing_model -library_name $view_name -cell_name $design $lib_file
puts "views: $lib_file"

# The abstract is the same in every mode and corner.
if {$view_mode eq "func_aged" && $view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "views: $out_dir/$design.lef"
}

# =============================================================================
# Constraints as sign-off reads them
# =============================================================================

# Read again with the drivers, which the SDC and the reports below keep.
unset ::env(TIMING_VIEW)
read_scene_constraints $view_mode $view_corner $sdc_files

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
