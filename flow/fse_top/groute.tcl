# =============================================================================
# groute.tcl : fse_top global route and congestion at the keep-out
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl

file mkdir $reports_dir
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

kit_read_liberty $corner $flavours $liberty_macros
read_liberty $bank_lib
read_db $results_dir/3_place.odb
read_constraints $sdc_files
set_dont_use $kit_dont_use
kit_wire_values

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Keep-out and spine
# =============================================================================

# The keep-out is the obstruction on the lowest blocked layer, and the spine
# lies between the two rows of partitions.
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend blocked_layers [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getName] eq [lindex $keepout_layers 0]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

set spine_y1 0
set spine_y2 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq $lower_orient} {
    set spine_y1 [expr {max($spine_y1, [$box yMax])}]
  } else {
    set spine_y2 [expr {min($spine_y2, [$box yMin])}]
  }
}

# Overflow is counted over the die, around the keep-out (grown by the window
# on each side) and over the spine's section through that window.
set margin [expr {round($keepout_window * $dbu)}]
set areas [dict create \
  die     [list 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]] \
  keepout [list [expr {$keepout_x1 - $margin}] [expr {$keepout_y1 - $margin}] \
                [expr {$keepout_x2 + $margin}] [expr {$keepout_y2 + $margin}]] \
  section [list [expr {$keepout_x1 - $margin}] $spine_y1 [expr {$keepout_x2 + $margin}] $spine_y2]]

# Sums the overflowing gcells of the congestion report by area. A route
# without overflow may leave no report, which counts as none.
proc count_overflow {file} {
  global areas dbu
  foreach area [dict keys $areas] {
    dict set overflow $area [dict create total 0 gcells 0 worst 0]
  }
  if {![file exists $file]} {
    return $overflow
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {congestion:(-?\d+)} $line -> congestion]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    set center_x [expr {($x1 + $x2) / 2.0 * $dbu}]
    set center_y [expr {($y1 + $y2) / 2.0 * $dbu}]
    dict for {area box} $areas {
      lassign $box ax1 ay1 ax2 ay2
      if {$center_x < $ax1 || $center_x > $ax2 || $center_y < $ay1 || $center_y > $ay2} continue
      dict with overflow $area {
        incr total $congestion
        incr gcells
        set worst [expr {max($worst, $congestion)}]
      }
    }
  }
  close $stream
  return $overflow
}

# =============================================================================
# Route
# =============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

set congestion_file $reports_dir/5_1_groute_congestion.txt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
set first_overflow [count_overflow $congestion_file]

estimate_parasitics -global_routing
set first_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set first_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# =============================================================================
# Repair on routed wires
# =============================================================================

# Placement prices every wire by one set of average values, while a routed
# wire has its own layers' values, so repair on the routes sizes and buffers
# the long spine wires anew.
global_route -start_incremental
repair_timing -setup
detailed_placement
file delete -force $congestion_file
global_route -end_incremental
set overflow [count_overflow $congestion_file]
check_placement -verbose
check_supplies 0

estimate_parasitics -global_routing

# =============================================================================
# Congestion at the keep-out
# =============================================================================

# Wires crossing the spine on each horizontal layer, through the keep-out and
# through the middle of the first column, against that layer's tracks
set sections [list keepout [expr {($keepout_x1 + $keepout_x2) / 2}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq $lower_orient} {
    set box [$inst getBBox]
    if {![info exists first_column] || [$box xMin] < $first_column} {
      set first_column [$box xMin]
      set first_center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
lappend sections column0 $first_center

set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= [[$tech findLayer $min_routing_layer] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend horizontal [$layer getName]
  }
}

foreach {section x} $sections {
  foreach name $horizontal {
    set crossing($section,$name) 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box  [$guide getBox]
    set name [[$guide getLayer] getName]
    if {$name ni $horizontal || [$box yMax] <= $spine_y1 || [$box yMin] >= $spine_y2} {
      continue
    }
    foreach {section x} $sections {
      if {[$box xMin] <= $x && [$box xMax] > $x} {
        incr crossing($section,$name)
      }
    }
  }
}

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match $kit_tap_pattern $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set lines [list \
  [format "%-32s %s / %s"   "mode / corner"                  $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)] \
  [format "%-32s %10.1f ps" "setup WNS, first route"         [expr {min(0.0, $first_wns)}]] \
  [format "%-32s %10.1f ps" "setup TNS, first route"         $first_tns] \
  [format "%-32s %10.1f ps" "setup WNS, after repair"        [expr {min(0.0, $wns)}]] \
  [format "%-32s %10.1f ps" "setup TNS, after repair"        $tns] \
  [format "%-32s %10.1f ps" "worst setup slack, after repair" $wns] \
  [format "%-32s %10.1f %%" "SLVT share, taps left out"      [expr {100.0 * $slvt / $cells}]] \
  [format "%-32s %10s %10s %10s" "overflow" total gcells "worst gcell"]]
foreach {stage figures} [list "first route" $first_overflow "after repair" $overflow] {
  dict for {area counts} $figures {
    lappend lines [format "%-32s %10d %10d %10d" "  $area, $stage" {*}[dict values $counts]]
  }
}
lappend lines \
  [format "%-32s %s"        "keep-out"                       [lmap value $keepout { expr {double($value) / $dbu} }]] \
  [format "%-32s %s"        "spine"                          [lmap value [list $spine_y1 $spine_y2] { expr {double($value) / $dbu} }]] \
  "" \
  [format "%-10s %-6s %8s %8s %6s" section layer wires tracks used]
foreach {section x} $sections {
  foreach name $horizontal {
    set tracks 0
    foreach y [[$block findTrackGrid [$tech findLayer $name]] getGridY] {
      if {$y <= $spine_y1 || $y >= $spine_y2} continue
      if {$section eq "keepout" && $name in $blocked_layers &&
          $y > $keepout_y1 && $y < $keepout_y2} continue
      incr tracks
    }
    lappend lines [format "%-10s %-6s %8d %8d %5.1f%%" $section $name $crossing($section,$name) \
      $tracks [expr {100.0 * $crossing($section,$name) / max(1, $tracks)}]]
  }
}
write_report 5_1_groute.txt [join $lines \n]
puts [format "global route: overflow %d on the die, %d around the keep-out; worst slack %.1f ps" \
  [dict get $overflow die total] [dict get $overflow keepout total] $wns]

sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
}
write_report 5_1_groute_setup.txt $paths

save_stage 5_1_groute
