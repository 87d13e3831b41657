# =============================================================================
# clock.tcl : fse_bank clock tree and repair at both corners
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl
source $project_dir/flow/common/tree.tcl
source $project_dir/flow/common/ports.tcl
source $project_dir/flow/common/names.tcl
source $project_dir/flow/common/figures.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

read_scene_libraries [concat $repair_scenes $report_scenes] $flavours $macros
read_db $results_dir/3_place.odb
rename_clashing_nets
define_scenes $repair_scenes $flavours $macros $sdc_files
set_dont_use $kit_dont_use
kit_wire_values

# The kit's delay cells are freed for hold repair. One of them covers a port
# path's hold where two of the smallest buffers did, in less area.
unset_dont_use [get_lib_cells */HB*]

# Clock nets that reach no register or macro, the trunk, keep to the trunk
# layers.
lassign $grade_trunk_layers($design) trunk_low trunk_high
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_low-$trunk_high

set block [ord::get_db_block]
set sram  [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] 0]
set sram_inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]

# =============================================================================
# Clock tree
# =============================================================================

# The SRAM is taken off the clock before the tree is built, since the tree
# builder would balance it with the registers on a macro tree of its own.
set sram_clock [tree_detach_pin [$sram getName] clk]

# ---- Register tree ----------------------------------------------------------

# SLVT buffers keep the insertion delay short, and with it the part of the
# port hold margin that the grade derates take. The tree is built to a
# clock transition of 60 ps, under the constraints' 70 ps, which kept the
# typical corner near 35 ps once routed. A limit of 50 ps gave a deeper tree
# and some 1,500 more hold buffers. The constraints read again after the
# tree restore the limit.
set tree_root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_slew        60

foreach {scene mode corner} $repair_scenes {
  set_mode [scene_mode $mode $corner]
  set_max_transition -clock_path $tree_slew [all_clocks]
}
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers
report_cts -out_file $reports_dir/4_cts_tree.txt

# ---- SRAM ahead of the registers --------------------------------------------

# The SRAM hangs on two buffers of its own, fed by the root buffer's net, so
# that it takes its clock before every register that feeds it. That meets
# its 50 ps hold without hold buffers on its 520 inputs. The first buffer
# stands by the clock pin and drives the long way north on the trunk
# layers, the second stands by the SRAM's clock pin.
set sram_clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_clock_offset  2.0

lassign [tree_pin_location [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]] clock_x clock_y
lassign [tree_pin_location [$sram_clock getBBox]] sram_x sram_y
set sram_clock_nets [tree_attach_pin $sram_clock [tree_root_net $clock_port] [list \
  [list [lindex $sram_clock_buffers 0] $clock_x [expr {$clock_y + $sram_clock_offset}]] \
  [list [lindex $sram_clock_buffers 1] [expr {$sram_x + $sram_clock_offset}] [expr {$sram_y - $sram_clock_offset}]]]]

# The SRAM's clock nets join after the tree, so they take the root net's
# double spacing here. At default spacing the long net beside the data
# wires reached 75 ps of transition with its coupling counted 1.5 times.
set tree_rule [[tree_root_net $clock_port] getNonDefaultRule]
if {$tree_rule eq "NULL"} {
  error "clock: the root net of $clock_port has no non-default rule"
}
foreach net $sram_clock_nets {
  $net setNonDefaultRule $tree_rule
}
puts "clock: [llength $sram_clock_nets] SRAM clock nets on rule [$tree_rule getName]"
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

proc sram_rows {scenes} {
  global sram_inputs
  set rows {}
  foreach {scene mode corner} $scenes {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -to $sram_inputs -scenes [list $scene] -group_path_count 1]
      set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
      lappend rows [format "%-36s %10.1f ps" "SRAM input $check, $scene" $slack]
    }
  }
  return $rows
}
set tree_lines [concat [tree_rows $repair_scenes] [list ""] [sram_rows $repair_scenes]]
set tree_slack [scene_slack_rows $repair_scenes]

# =============================================================================
# Repair
# =============================================================================

# A little slack is kept in hand for the routes to come, at both corners.
set setup_margin 10
set hold_margin  10

keep_port_buffers [list $clock_port]

# The scan enable's tree came from placement at up to 32 loads a buffer and
# is repaired here, once the tree builder has moved the clock gates that it
# reaches. Unrepaired, its edges at the scan flops and gates reached 200 to
# 250 ps at SS once routed, over the 120 ps limit. A quarter of the limit is
# kept for the routes.
set scan_enable_port scan_en
set scan_slew_margin 25

repair_held_tree $scan_enable_port [lmap {scene mode corner} $repair_scenes { scene_mode $mode $corner }] $scan_slew_margin
reread_scene_constraints $repair_scenes $sdc_files
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies 0
check_constraints

save_stage 4_cts

# =============================================================================
# Clock tree record
# =============================================================================

define_scenes $report_scenes $flavours $macros $sdc_files
estimate_parasitics -placement
set all_scenes [concat $repair_scenes $report_scenes]

sta::with_output_to_variable paths {
  foreach scene {SS FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
}
write_report 4_cts_paths.txt $paths

write_report 4_cts.txt [join [concat \
  [list "Timing after the tree, before repair"] $tree_slack [list ""] \
  [list "Timing after repair"] [scene_slack_rows $all_scenes] [list ""] \
  [list "Clock tree after repair"] [tree_rows $all_scenes] [list ""] \
  [list "Clock tree before repair"] $tree_lines [list ""] \
  [sram_rows $all_scenes] \
  [list [format "%-36s %10d" "SRAM inputs behind hold buffers" [hold_buffered_pins $sram]]] [list ""] \
  [layout_rows] \
  ] "\n"]
puts [format "clock tree: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at SS" \
  [scene_slack SS max] [scene_slack FF min] [scene_slack SS min]]
