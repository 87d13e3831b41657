# =============================================================================
# views.tcl : fse_bank abstract and timing view of one corner
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl

set views_dir [setting VIEWS_DIR $results_dir/views]
file mkdir $views_dir
set_thread_count $threads

# =============================================================================
# Design
# =============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock to output, which hides hold misses at the top.
set view_mode   [setting VIEW_MODE func_aged]
set view_corner [setting VIEW_CORNER SS]
set view_name   ${design}_${view_mode}_$view_corner

kit_read_liberty $view_corner $flavours $macros
read_db $results_dir/6_final.odb

# The constraints are read without any driving cell, since the timing model
# would count a port's driver into every arc from that port.
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set failed [catch { read_scene_constraints $view_mode $view_corner $sdc_files } message]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {$failed} {
  error $message
}

# The finish stage extracted the final routes once for every corner.
read_spef $results_dir/6_final.spef

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name $view_name -cell_name $design $views_dir/$view_name.lib
puts "views: $views_dir/$view_name.lib"

# The abstract is the same at every corner and is written with the main one.
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: $views_dir/$design.lef"
}
