# =============================================================================
# place.tcl : fse_top placement, scan chains, repair and placed timing
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scan.tcl
source $flow_dir/scan.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

kit_read_liberty $corner $flavours $liberty_macros
read_liberty $bank_lib
read_db $results_dir/2_2_scan_swap.odb
read_constraints $sdc_files
set_dont_use $kit_dont_use
kit_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Settings of the repairs beyond OpenROAD's come from the make rule.
eval [setting LAYOUT_SETTINGS {}]

# =============================================================================
# Global placement
# =============================================================================

# Pins float on their edges for a first placement, then settle next to the
# cells that they serve.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 3_1_place_pins

# Wire length only. It gives the flops the places that the chains follow.
global_placement -routability_driven -density $place_density

save_stage 3_2_first_place

# =============================================================================
# Scan chains
# =============================================================================

# Partition chains keep the ports that the netlist gives them, each between
# two stage registers of the RTL at the west edge, which no top chain passes.
set bank_bits {}
set bank_ports {}
for {set bit 0} {$bit < $scan_first_chain} {incr bit} {
  lappend bank_bits $bit
  lappend bank_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set stages [scan_stage_flops $bank_ports]
scan_stages_to_ports $bank_ports $stages $scan_stage_inset

set chains [scan_order_loops $scan_chains $scan_column $stages]
scan_stitch_chains $chains scan_in scan_out $scan_out_buffer $scan_first_chain
scan_write_chains $chains $reports_dir/scan_chains.txt $scan_first_chain
scan_write_partition_chains $bank_bits u_bank $bank_scan_chains $stages $reports_dir/scan_chains.txt

scan_enable_tree scan_en $scan_buffer $scan_fanout
global_connect
check_constraints

# The top's enable tree spans the die, and its long branches broke the data
# slew limit at the SE pins. It is left open to repair, which sees its slews
# although the enable is a constant in every mode.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# The chain ends have moved, so the pins follow them.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 3_3_scan_chains

# =============================================================================
# Timing-driven placement
# =============================================================================

# Placement's repairs take the large repeaters alone.
set_dont_use $small_repeaters

global_placement -timing_driven -routability_driven -incremental -density $place_density
scan_stages_to_ports $bank_ports $stages $scan_stage_inset

save_stage 3_4_global_place

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
unset_dont_use $small_repeaters
detailed_placement
check_placement -verbose

check_supplies 0
check_macros [list $upper_orient $lower_orient]
check_constraints

save_stage 3_place

# =============================================================================
# Placed timing
# =============================================================================

estimate_parasitics -placement

sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
}
write_report 3_place_setup.txt $paths
sta::with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 200 -format end
}
write_report 3_place_ends.txt $ends

set block  [ord::get_db_block]
set counts [dict create cells 0 taps 0 buffers 0 flops 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} continue
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match $kit_tap_pattern $name]} {
    dict incr counts taps
  } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
    dict incr counts flops
  } else {
    foreach pattern $kit_repeater_patterns {
      if {[string match $pattern $name]} {
        dict incr counts buffers
        break
      }
    }
  }
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

write_report 3_place.txt [join [list \
  [format "%-32s %s / %s"   "mode / corner"          $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)] \
  [format "%-32s %10.1f ps" "setup WNS"              [expr {min(0.0, $wns)}]] \
  [format "%-32s %10.1f ps" "setup TNS"              $tns] \
  [format "%-32s %10.1f ps" "worst setup slack"      $wns] \
  [format "%-32s %10d"      "cells, taps included"   [dict get $counts cells]] \
  [format "%-32s %10d"      "cells without taps"     [expr {[dict get $counts cells] - [dict get $counts taps]}]] \
  [format "%-32s %10d"      "taps"                   [dict get $counts taps]] \
  [format "%-32s %10d"      "flops"                  [dict get $counts flops]] \
  [format "%-32s %10d"      "buffers and inverters"  [dict get $counts buffers]] \
  [format "%-32s %10.1f %%" "SLVT share, taps left out" \
    [expr {100.0 * [dict get $counts slvt] / ([dict get $counts cells] - [dict get $counts taps])}]] \
  ] "\n"]
puts [format "placed: worst slack %.1f ps, TNS %.1f ps, %d cells without taps" \
  $wns $tns [expr {[dict get $counts cells] - [dict get $counts taps]}]]

# ---- Units along the spine --------------------------------------------------

# Registers and kept cells carry their unit's name, so the spread of their
# x positions shows the order of the units along the spine.
set dbu [$block getDbUnitsPerMicron]
foreach unit $spine_units {
  dict set unit_x $unit {}
}
foreach inst [$block getInsts] {
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit] && [dict exists $unit_x $unit]} {
    dict lappend unit_x $unit [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  }
}
set lines [list [format "%-14s %6s %8s %8s %8s" unit cells x10 x50 x90]]
foreach unit $spine_units {
  set xs [lsort -real [dict get $unit_x $unit]]
  set count [llength $xs]
  if {$count == 0} {
    error "units: no placed cell carries the name $unit"
  }
  lappend lines [format "%-14s %6d %8.1f %8.1f %8.1f" $unit $count \
    [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {$count * 9 / 10}]]]
}
write_report 3_place_units.txt [join $lines \n]
