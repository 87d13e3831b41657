# =============================================================================
# route.tcl : fse_top global route, repair, antennas and detailed route
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl
source $project_dir/flow/common/tree.tcl
source $project_dir/flow/common/routing.tcl
source $project_dir/flow/common/figures.tcl
source $flow_dir/timing.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

set repair_scenes {
  SS        func_aged   SS
  FF        func_aged   FF
  shift_FF  shift_aged  FF
}

set ::clock_tree_built 1
top_read_libraries $repair_scenes
read_db $results_dir/4_cts.odb
top_define_scenes $repair_scenes
set_dont_use $kit_dont_use
kit_wire_values

# Settings of the repairs beyond OpenROAD's come from the make rule.
eval [setting LAYOUT_SETTINGS {}]

# Clock nets that reach no register or macro, the trunk, keep to the trunk
# layers.
lassign $grade_trunk_layers($design) trunk_low trunk_high
set trunk_layers [list $trunk_low $trunk_high]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_low-$trunk_high
set clock_root [top_clock_root u_clock_mux.u_mux]

# =============================================================================
# Global route
# =============================================================================

# The spine's buses leave little room, so the route may end with some
# overflow, which the detailed router takes up.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set congestion_file $reports_dir/5_2_groute_congestion.txt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

# =============================================================================
# Repair on global routes
# =============================================================================

estimate_parasitics -global_routing
set groute_slack [scene_slack_rows $repair_scenes]

# Setup and hold are kept a little ahead of what the extracted routes will
# take. With 5 ps of hold margin, one end at FF came out 0.4 ps short.
set setup_margin 15
set hold_margin  8

# Setup is repaired with the large repeaters alone, and hold after it with
# every size and the delay cells.
global_route -start_incremental
set_dont_use $small_repeaters
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [concat $small_repeaters $hold_delay_cells]
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
file delete -force $congestion_file
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies 0

estimate_parasitics -global_routing
set repaired_slack [scene_slack_rows $repair_scenes]

# Overflowing gcells, one report line each
set overflow 0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  set overflow [regexp -all -line {congestion:} [read $stream]]
  close $stream
}

save_stage 5_2_groute

# =============================================================================
# Antennas
# =============================================================================

# The kit states no antenna rules, so the repair is expected to find none.
repair_antennas
check_antennas_clean

# =============================================================================
# Detailed route
# =============================================================================

# Signals stay on M2 to M7. M8 and M9 carry the supply straps alone.
set drc_file $reports_dir/5_3_route_drc.txt
file delete -force $drc_file
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set violations [route_violations $drc_file]
check_route_report $drc_file
set trunk_share [top_check_trunk_share $clock_root $trunk_layers 95.0]

save_stage 5_3_route

# =============================================================================
# Route record
# =============================================================================

# The database is saved before extraction, which drops the router's patches.
extract_to_timer $kit_dir/rcx_patterns.rules $results_dir/5_3_route.spef

write_report 5_3_route.txt [join [concat \
  [list "Partition views: $views_dir"] [list ""] \
  [list "Timing on global routes, before repair"] $groute_slack [list ""] \
  [list "Timing on global routes, after repair"] $repaired_slack [list ""] \
  [list "Timing on extracted routes"] [scene_slack_rows $repair_scenes] [list ""] \
  [list "Clock tree on extracted routes"] [top_tree_rows $clock_root $repair_scenes] [list ""] \
  [list "Partition clocks, offsets against the top's registers"] [bank_clock_rows $repair_scenes] [list ""] \
  [list [format "%-36s %10d" "overflowing gcells after repair" $overflow]] \
  [list [format "%-36s %10d" "router violations" $violations]] \
  [list [format "%-36s %10.1f %%" "trunk wire on [join $trunk_layers /]" $trunk_share]] \
  [layout_rows] \
  ] "\n"]
puts [format "route: setup %.1f ps at SS, hold %.1f ps at FF, %d violations" \
  [scene_slack SS max] [scene_slack FF min] $violations]
