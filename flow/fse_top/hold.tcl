# =============================================================================
# hold.tcl : fse_top hold repair on the extracted routes
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scenes.tcl
source $project_dir/flow/common/routing.tcl
source $project_dir/flow/common/figures.tcl
source $flow_dir/timing.tcl
source $flow_dir/reroute.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

# The finish stage's scenes, read afresh as there. A port budget counts from
# the register whose clock arrival lies nearest the mean at every corner
# loaded, so hold at the ports reads as in the finish only with the same
# scenes.
set hold_scenes {
  SS              func_aged    SS
  FF              func_aged    FF
  shift_FF        shift_aged   FF
  TT              func_aged    TT
  fresh_SS        func_fresh   SS
  fresh_FF        func_fresh   FF
  shift_SS        shift_aged   SS
  shift_fresh_SS  shift_fresh  SS
  shift_fresh_FF  shift_fresh  FF
}

set ::clock_tree_built 1
top_read_libraries $hold_scenes
read_db $results_dir/5_4_eco.odb
top_define_scenes $hold_scenes
kit_wire_values
read_spef $results_dir/5_4_eco.spef

set block [ord::get_db_block]

# =============================================================================
# Hold repair
# =============================================================================

# The route stage repairs hold on global-route estimates. On the extracted
# routes of one layout, inputs into the intake's registers behind clock
# gates came out 1.4 ps short at FF and 2.9 ps short in shift, so hold is
# repaired again here in every scene, with the cells of the route stage.
set hold_margin  2
set setup_margin 10
set hold_rounds  3
set start_rows   [scene_slack_rows $hold_scenes]
set hold_cells   {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set short [lmap {scene mode corner} $hold_scenes {
    expr {[scene_slack $scene min] < $hold_margin ? $scene : [continue]}
  }]
  if {![llength $short]} break
  puts "hold: round $round, [join [lmap scene $short { format "%s %.1f ps" $scene [scene_slack $scene min] }] {, }]"

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set_dont_use $kit_dont_use
  unset_dont_use [concat $small_repeaters $hold_delay_cells]
  global_route -start_incremental
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_dont_use $hold_delay_cells
  set round_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend round_cells [$inst getName]
    }
  }
  if {![llength $round_cells]} {
    global_route -end_incremental
    error "hold: short in [join $short {, }], and the repair added no cell"
  }
  puts "hold: [llength $round_cells] cells in round $round"
  set hold_cells [concat $hold_cells $round_cells]
  route_new_cells $round_cells 5_5_hold

  # The budgets' reference register is taken again on the new routes
  reread_scene_constraints $hold_scenes $sdc_files
}
if {[llength $short]} {
  error "hold: still short of $hold_margin ps in [join $short {, }] after $hold_rounds rounds"
}

# =============================================================================
# Result
# =============================================================================

check_placement -verbose
save_stage 5_5_hold
if {![llength $hold_cells]} {
  file copy -force $results_dir/5_4_eco.spef $results_dir/5_5_hold.spef
}

write_report 5_5_hold.txt [join [concat \
  [list [format "%-36s %10d" "hold cells on extracted routes" [llength $hold_cells]]] \
  [list ""] [list "Timing before the repair"] $start_rows \
  [list ""] [list "Timing after the repair"] [scene_slack_rows $hold_scenes] \
  [list ""] [list "Cells inserted"] $hold_cells] "\n"]
puts [format "hold: %d cells, hold %.1f ps at FF and %.1f ps in shift, setup %.1f ps at SS" \
  [llength $hold_cells] [scene_slack FF min] [scene_slack shift_FF min] [scene_slack SS max]]
