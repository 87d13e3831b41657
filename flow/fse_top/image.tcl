# =============================================================================
# image.tcl : pictures of the top and of its keep-out section
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

set stage [setting STAGE 3_place]
kit_read_lefs $flavours $macros
read_lef $bank_lef
read_def $results_dir/$stage.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Overflowing gcells of the global route are drawn as markers.
if {[file exists $reports_dir/${stage}_congestion.txt]} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route" \
    $reports_dir/${stage}_congestion.txt]
  gui::select_marker_category $category
}

save_image -area $area -width 2000 $results_dir/$stage.png

# The spine's cross-section at the keep-out
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq [lindex $keepout_layers 0]} {
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set center_y [expr {[lindex $area 3] / 2.0}]
set zoom [list [expr {$center_x - 60}] [expr {$center_y - 56}] \
  [expr {$center_x + 60}] [expr {$center_y + 56}]]
save_image -area $zoom -width 1500 $results_dir/${stage}_keepout.png
