# =============================================================================
# finish.tcl : fse_top fill, final checks, DEF, netlist and GDS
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
set report_scenes {
  TT              func_aged    TT
  fresh_SS        func_fresh   SS
  fresh_FF        func_fresh   FF
  shift_SS        shift_aged   SS
  shift_fresh_SS  shift_fresh  SS
  shift_fresh_FF  shift_fresh  FF
}
set all_scenes [concat $repair_scenes $report_scenes]

set ::clock_tree_built 1
top_read_libraries $all_scenes
read_db $results_dir/5_5_hold.odb
top_define_scenes $all_scenes
kit_wire_values

lassign $grade_trunk_layers($design) trunk_low trunk_high
set trunk_layers [list $trunk_low $trunk_high]
set clock_root [top_clock_root u_clock_mux.u_mux]

# =============================================================================
# Fill
# =============================================================================

# Decap cells take the wide gaps, which keeps the count of fill instances
# down. They hold metal of their own, so the router's checker runs again
# below.
set fill_cells {}
foreach flavour $flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [kit_cell_name $base $flavour]
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# Every site of every row is taken. The top's rows are split around the
# channels and the keep-out, so cells are summed by row segment.
set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box dx]]
}
set open_sites 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set used 0
  if {[dict exists $taken [$box yMin]]} {
    foreach cell [dict get $taken [$box yMin]] {
      lassign $cell x width
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr used $width
      }
    }
  }
  incr open_sites [expr {([$box dx] - $used) / [[$row getSite] getWidth]}]
}
if {$open_sites} {
  error "fill: $open_sites sites left open"
}
puts "fill: every row filled"

# =============================================================================
# Final checks
# =============================================================================

check_supplies 0
check_macros [list $upper_orient $lower_orient]
check_routes $reports_dir/6_final_drc.txt
check_antennas_clean
set trunk_share [top_check_trunk_share $clock_root $trunk_layers 95.0]
set slvt_share  [check_slvt_share 32.0]

# =============================================================================
# Results
# =============================================================================

save_stage 6_final
write_def     $results_dir/final.def
write_verilog $results_dir/6_final.v

# ---- GDS --------------------------------------------------------------------

# KLayout merges the cells' and the partition's layouts into the routed DEF
# with the platform's layer map, from a run-time copy of its technology file
# that names every LEF by its full path. The kit has no layout of the SRAM,
# which stays an empty box inside each partition.
set lef_files [list $kit_tech_lef]
foreach flavour $flavours {
  lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $bank_lef
set stream [open $kit_dir/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap file $lef_files { string cat <lef-files> $file </lef-files> }] ""] technology
set stream [open $results_dir/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

set bank_gds [setting BANK_GDS $project_dir/build/flow/fse_bank/final.gds]
if {![file exists $bank_gds]} {
  error "gds: no partition layout $bank_gds"
}
set gds_files [lmap flavour $flavours { string cat $kit_dir/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds }]
lappend gds_files $bank_gds
set ::env(GDS_ALLOW_EMPTY) [join $liberty_macros |]
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$results_dir/final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$results_dir/final.gds \
  -rd tech_file=$results_dir/klayout.lyt \
  -rd layer_map= \
  -r [setting FLOW_HOME /opt/orfs/flow]/util/def2stream.py \
  > $reports_dir/6_final_gds.log 2>@1
puts "gds: $results_dir/final.gds, log in $reports_dir/6_final_gds.log"

# =============================================================================
# Final record
# =============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
extract_to_timer $kit_dir/rcx_patterns.rules $results_dir/6_final.spef

sta::with_output_to_variable paths {
  foreach scene {SS FF shift_FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report 6_final_paths.txt $paths

write_report 6_final.txt [join [concat \
  [list "Partition views: $views_dir"] [list ""] \
  [list "Timing on extracted routes"] [scene_slack_rows $all_scenes] [list ""] \
  [list "Clock tree on extracted routes"] [top_tree_rows $clock_root $all_scenes] [list ""] \
  [list "Partition clocks, offsets against the top's registers"] [bank_clock_rows $all_scenes] [list ""] \
  [list [format "%-36s %10.1f %%" "trunk wire on [join $trunk_layers /]" $trunk_share]] \
  [list [format "%-36s %10d" "router violations" 0]] \
  [layout_rows] \
  ] "\n"]
puts [format "final: setup %.1f ps at SS, hold %.1f ps at FF, trunk %.1f %% on %s, SLVT %.1f %%" \
  [scene_slack SS max] [scene_slack FF min] $trunk_share [join $trunk_layers /] $slvt_share]

# Sign-off's timer gives a register behind a clock gate no clock in the
# shift modes, so these scenes are its only hold check of those registers.
check_scene_timing $all_scenes
check_limits $all_scenes scan_en
