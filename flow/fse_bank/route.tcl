# =============================================================================
# route.tcl : fse_bank global route, repair, antennas and detailed route
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl
source $project_dir/flow/common/tree.tcl
source $project_dir/flow/common/routing.tcl
source $project_dir/flow/common/figures.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

set ::clock_tree_built 1
read_scene_libraries $repair_scenes $flavours $macros
read_db $results_dir/4_cts.odb
define_scenes $repair_scenes $flavours $macros $sdc_files
set_dont_use $kit_dont_use
kit_wire_values

# The kit's delay cells are freed for hold repair. One of them covers a port
# path's hold where two of the smallest buffers did, in less area.
unset_dont_use [get_lib_cells */HB*]

# Clock nets that reach no register or macro, the trunk, keep to the trunk
# layers.
lassign $grade_trunk_layers($design) trunk_low trunk_high
set trunk_layers [list $trunk_low $trunk_high]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_low-$trunk_high

# =============================================================================
# Global route
# =============================================================================

set congestion_file $reports_dir/5_1_groute_congestion.txt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -verbose

save_stage 5_1_groute

# =============================================================================
# Repair on global routes
# =============================================================================

estimate_parasitics -global_routing
set groute_slack [scene_slack_rows $repair_scenes]

# Hold lost 3 to 6 ps from these estimates to the extracted routes, and
# sign-off read the fast corner's hold about 4 ps worse again, so hold keeps
# a wider margin than setup.
set setup_margin 5
set hold_margin  12

global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies 0

estimate_parasitics -global_routing
set repaired_slack [scene_slack_rows $repair_scenes]

# =============================================================================
# Antennas
# =============================================================================

# The kit states no antenna rules and no diode, so the repair is expected to
# find nothing.
repair_antennas
check_antennas_clean

# =============================================================================
# Detailed route
# =============================================================================

set drc_file $reports_dir/5_2_route_drc.txt
file delete -force $drc_file
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
check_route_report $drc_file
check_trunk_share $clock_port $trunk_layers 95.0

save_stage 5_2_route

# =============================================================================
# Route record
# =============================================================================

# The database is saved before extraction, which drops the router's patches.
extract_to_timer $kit_dir/rcx_patterns.rules $results_dir/5_2_route.spef

write_report 5_2_route.txt [join [concat \
  [list "Timing on global routes, before repair"] $groute_slack [list ""] \
  [list "Timing on global routes, after repair"] $repaired_slack [list ""] \
  [list "Timing on extracted routes"] [scene_slack_rows $repair_scenes] [list ""] \
  [list "Clock tree on extracted routes"] [tree_rows $repair_scenes] [list ""] \
  [list [format "%-36s %10d" "router violations" [route_violations $drc_file]]] \
  [list [format "%-36s %10.1f %%" "trunk wire on [join $trunk_layers /]" [lindex [tree_trunk_share $clock_port $trunk_layers] 0]]] \
  [layout_rows] \
  ] "\n"]
puts [format "route: setup %.1f ps at SS, hold %.1f ps at FF" [scene_slack SS max] [scene_slack FF min]]
