# =============================================================================
# place.tcl : fse_bank placement, scan chains, repair and placed timing
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scan.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

kit_read_liberty $corner $flavours $macros
read_db $results_dir/2_2_scan_swap.odb
read_constraints $sdc_files
set_dont_use $kit_dont_use
kit_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# =============================================================================
# First placement
# =============================================================================

# Wire length only. It gives the flops the places that the chains follow.
global_placement -density $place_density

save_stage 3_1_first_place

# =============================================================================
# Scan chains
# =============================================================================

set chains [scan_order_chains $scan_chains $scan_band]
scan_stitch_chains $chains scan_in scan_out $scan_out_buffer
scan_write_chains $chains $reports_dir/scan_chains.txt
scan_enable_tree scan_en $scan_buffer $scan_fanout
global_connect
check_constraints

save_stage 3_2_scan_chains

# =============================================================================
# Timing-driven placement
# =============================================================================

global_placement -timing_driven -incremental -density $place_density

save_stage 3_3_global_place

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
detailed_placement
check_placement -verbose

check_supplies 0
check_macros [list $sram_orientation]
check_constraints

save_stage 3_place

# =============================================================================
# Placed timing
# =============================================================================

estimate_parasitics -placement

sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
}
write_report 3_place_setup.txt $paths

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set counts [dict create cells 0 taps 0 flops 0 gates 0 buffers 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} continue
  dict incr counts cells
  if {[string match $kit_tap_pattern $name]}        { dict incr counts taps }
  if {[scan_is_flop $inst]}                          { dict incr counts flops }
  if {[string match $kit_clock_gate_pattern $name]} { dict incr counts gates }
  if {[scan_matches $name $kit_repeater_patterns]}   { dict incr counts buffers }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

write_report 3_place.txt [join [list \
  [format "%-32s %s / %s"  "mode / corner"             $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)] \
  [format "%-32s %10.1f ps" "setup WNS"                [expr {min(0.0, $wns)}]] \
  [format "%-32s %10.1f ps" "setup TNS"                $tns] \
  [format "%-32s %10.1f ps" "worst setup slack"        $wns] \
  [format "%-32s %10.2f %%" "utilization"              $utilization] \
  [format "%-32s %10d"      "cells, taps included"     [dict get $counts cells]] \
  [format "%-32s %10d"      "taps"                     [dict get $counts taps]] \
  [format "%-32s %10d"      "scan flops"               [dict get $counts flops]] \
  [format "%-32s %10d"      "clock gates"              [dict get $counts gates]] \
  [format "%-32s %10d"      "buffers and inverters"    [dict get $counts buffers]] \
  ] "\n"]
puts [format "placed: worst slack %.1f ps, TNS %.1f ps, utilization %.2f %%, %d cells" \
  $wns $tns $utilization [dict get $counts cells]]
