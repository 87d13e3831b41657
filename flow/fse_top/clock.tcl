# =============================================================================
# clock.tcl : fse_top clock tree and repair at both corners
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl
source $project_dir/flow/common/tree.tcl
source $project_dir/flow/common/names.tcl
source $project_dir/flow/common/figures.tcl
source $flow_dir/timing.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

# Setup and hold are repaired in the main mode at both corners, each with its
# own grade derates and the partition's view of that corner. Shift at the
# fast corner adds the hold of the chains and of the scan enable.
set repair_scenes {
  SS        func_aged   SS
  FF        func_aged   FF
  shift_FF  shift_aged  FF
}
set report_scenes {
  TT        func_aged   TT
  fresh_SS  func_fresh  SS
  fresh_FF  func_fresh  FF
}

top_read_libraries [concat $repair_scenes $report_scenes]
read_db $results_dir/3_place.odb
rename_clashing_nets
top_define_scenes $repair_scenes
set_dont_use $kit_dont_use
kit_wire_values

# Settings of the repairs beyond OpenROAD's come from the make rule.
eval [setting LAYOUT_SETTINGS {}]

# Clock nets that reach no register or macro, the trunk, keep to the trunk
# layers.
lassign $grade_trunk_layers($design) trunk_low trunk_high
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_low-$trunk_high

# =============================================================================
# Clock tree
# =============================================================================

# The tree starts at the clock mux on the west edge and runs east along the
# spine, where the partitions' clock pins and most of the top's registers
# lie. The builder balances each partition's clock pin against the
# registers with the insertion delay that the partition's view gives.
# Options of the tree builder beyond OpenROAD's come from the make rule.
set tree_root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# The builder left two nets of 107 um from a buffer to one far sink, whose
# slew at that sink passed the 70 ps clock limit once routed (run 28). Wire
# buffers added after the tree (repair_clock_nets at 80 um) cured that, but
# stood outside its balance: behind one, 8 of the top's port registers came
# up to 89 ps after the mean, over the 50 ps port limit (run 30). The
# builder itself now keeps every way between two cells of the tree within
# 80 um, and balances the tree with them.
set tree_buffer_distance 80

clock_tree_synthesis \
  -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -distance_between_buffers $tree_buffer_distance \
  {*}[setting CTS_OPTIONS {}]
report_cts -out_file $reports_dir/4_cts_tree.txt

set clock_root [top_clock_root u_clock_mux.u_mux]
detailed_placement
check_placement -verbose

save_stage 4_1_tree

# =============================================================================
# Constraints after the tree
# =============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only now.
set ::clock_tree_built 1
reread_scene_constraints $repair_scenes $sdc_files
check_constraints

estimate_parasitics -placement
set tree_lines [concat \
  [top_tree_rows $clock_root $repair_scenes] [list ""] \
  [bank_clock_rows $repair_scenes]]
set tree_slack [scene_slack_rows $repair_scenes]

# =============================================================================
# Repair
# =============================================================================

# Slack is kept in hand for the routes to come, at both corners. The long
# spine wires lost 80 ps of setup from placed to global routes, and the port
# registers 4 to 6 ps of hold. Hold is aimed further ahead here than at the
# route, so that fewer of them take another delay cell there.
set setup_margin 25
set hold_margin  15

# Setup is repaired with the large repeaters alone, and hold after it with
# every size and the delay cells.
set_dont_use $small_repeaters
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [concat $small_repeaters $hold_delay_cells]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

global_connect
check_supplies 0
check_macros [list $upper_orient $lower_orient]
check_constraints

save_stage 4_cts

# =============================================================================
# Clock tree record
# =============================================================================

# Scenes get their wire estimates when they are defined, so the report
# scenes come first.
top_define_scenes $report_scenes
set all_scenes [concat $repair_scenes $report_scenes]
estimate_parasitics -placement

sta::with_output_to_variable paths {
  foreach scene {SS FF shift_FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
}
write_report 4_cts_paths.txt $paths

# Every partition figure rests on the view in the views folder. Views of
# the placed partition carry no insertion delay, so figures from them are
# estimates.
write_report 4_cts.txt [join [concat \
  [list "Partition views: $views_dir"] [list ""] \
  [list "Timing after the tree, before repair"] $tree_slack [list ""] \
  [list "Timing after repair"] [scene_slack_rows $all_scenes] [list ""] \
  [list "Clock tree after repair"] [top_tree_rows $clock_root $all_scenes] [list ""] \
  [list "Partition clocks after repair, offsets against the top's registers"] [bank_clock_rows $all_scenes] [list ""] \
  [list "Clock tree and partition clocks before repair"] $tree_lines [list ""] \
  [layout_rows] \
  ] "\n"]
puts [format "clock tree: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  [scene_slack SS max] [scene_slack FF min] [scene_slack SS min]]
