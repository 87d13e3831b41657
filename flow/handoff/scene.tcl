# =============================================================================
# scene.tcl : design, parasitics and constraints of one hand-off scene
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
# Constraints
# =============================================================================

# The partition's view already carries its own grade derates on every arc,
# so the top lifts them off its cell after each reading of the constraints.
proc read_view_constraints {} {
  global view_mode view_corner sdc_files design bank_view_file
  read_scene_constraints $view_mode $view_corner $sdc_files
  if {$design eq "fse_top"} {
    set cell [get_lib_cells [file rootname [file tail $bank_view_file]]/fse_bank]
    foreach side {-late -early} {
      set_timing_derate $side -cell_delay 1.0 $cell
    }
  }
}
