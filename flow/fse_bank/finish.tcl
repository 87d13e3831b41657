# =============================================================================
# finish.tcl : fse_bank fill, final checks, DEF, netlist and GDS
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
read_scene_libraries [concat $repair_scenes $report_scenes] $flavours $macros
read_db $results_dir/5_2_route.odb
define_scenes [concat $repair_scenes $report_scenes] $flavours $macros $sdc_files

lassign $grade_trunk_layers($design) trunk_low trunk_high
set trunk_layers [list $trunk_low $trunk_high]

set block [ord::get_db_block]
set sram  [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] 0]

# =============================================================================
# Fill
# =============================================================================

# Decap cells take the wide gaps, which keeps the fill to some 30,000
# instances where 1- and 2-site fillers alone took 150,000. They hold metal
# of their own, so the router's checker runs again below.
set fill_cells {}
foreach flavour $flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [kit_cell_name $base $flavour]
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# Every site of every row is taken by a cell, a tap, a filler or the SRAM.
set open_sites [open_row_sites]
if {$open_sites} {
  error "fill: $open_sites sites left open"
}
puts "fill: every row filled"

# =============================================================================
# Final checks
# =============================================================================

check_supplies 0
check_macros [list $sram_orientation]
check_routes $reports_dir/6_final_drc.txt
check_antennas_clean
set trunk_share [check_trunk_share $clock_port $trunk_layers 95.0]
set slvt_share  [check_slvt_share 32.0]

# =============================================================================
# Results
# =============================================================================

save_stage 6_final
write_def     $results_dir/final.def
write_verilog $results_dir/6_final.v

# ---- GDS --------------------------------------------------------------------

# KLayout merges the cells' layouts into the routed DEF with the platform's
# layer map. Its technology file is a run-time copy that names every LEF by
# its full path, because a relative one counts from the DEF's folder. The
# kit has no layout of the SRAM, which stays an empty black box.
set lef_files [list $kit_tech_lef]
foreach flavour $flavours {
  lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $kit_dir/lef/$macro.lef
}
set stream [open $kit_dir/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap file $lef_files { string cat <lef-files> $file </lef-files> }] ""] technology
set stream [open $results_dir/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

set gds_files [lmap flavour $flavours { string cat $kit_dir/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) [join $macros |]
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
set all_scenes [concat $repair_scenes $report_scenes]

sta::with_output_to_variable paths {
  foreach scene {SS FF shift_FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report 6_final_paths.txt $paths

write_report 6_final.txt [join [concat \
  [list "Timing on extracted routes"] [scene_slack_rows $all_scenes] [list ""] \
  [list "Clock tree on extracted routes"] [tree_rows $all_scenes] [list ""] \
  [list [format "%-36s %10.1f %%" "trunk wire on [join $trunk_layers /]" $trunk_share]] \
  [list [format "%-36s %10d" "router violations" [route_violations $reports_dir/6_final_drc.txt]]] \
  [list [format "%-36s %10d" "SRAM inputs behind hold buffers" [hold_buffered_pins $sram]]] \
  [layout_rows] \
  ] "\n"]
puts [format "final: setup %.1f ps at SS, hold %.1f ps at FF, trunk %.1f %% on %s, SLVT %.1f %%" \
  [scene_slack SS max] [scene_slack FF min] $trunk_share [join $trunk_layers /] $slvt_share]

check_scene_timing $all_scenes
check_limits $all_scenes scan_en
