# =============================================================================
# floorplan.tcl : fse_top outline, partitions, keep-out, grid, pins, scan swap
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scan.tcl

file mkdir $results_dir $reports_dir
file delete -force $results_dir/stage_times.txt
set_thread_count $threads
stage_start

# =============================================================================
# Design
# =============================================================================

kit_read_lefs $flavours $macros
read_lef $bank_lef
kit_read_liberty $corner $flavours $liberty_macros
read_liberty $bank_lib
read_verilog $netlist_file
link_design $design
read_constraints $sdc_files
set_dont_use $kit_dont_use
check_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_grid {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  format %.3f [expr {$steps * $step}]
}

# =============================================================================
# Outline
# =============================================================================

set bank_cells [get_cells -filter "ref_name == $bank_master" *]
if {[llength $bank_cells] != 2 * $columns} {
  error "floorplan: expected [expr {2 * $columns}] partitions, found [llength $bank_cells]"
}
set master      [$db findMaster $bank_master]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

set west_edge    [to_grid $strip_width $bank_track_step up]
set column_pitch [to_grid [expr {$bank_width + $channel_width}] $bank_track_step up]
set die_width    [to_grid [expr {2 * $west_edge + ($columns - 1) * $column_pitch + $bank_width}] $kit_site_width up]
set die_height   [to_grid [expr {2 * $bank_height + $spine_height}] $kit_row_height up]
set upper_y      [format %.3f [expr {$die_height - $bank_height}]]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
kit_make_tracks

# =============================================================================
# Partitions
# =============================================================================

set bank_orient {}
foreach cell $bank_cells {
  set name [get_full_name $cell]
  if {![regexp {(\d+)$} $name -> number]} {
    error "floorplan: partition $name carries no bank number"
  }
  set column [expr {$number % $columns}]
  set x [format %.3f [expr {$west_edge + $column * $column_pitch}]]
  if {$number < $columns} {
    lassign [list $upper_y $upper_orient] y orient
  } else {
    lassign [list 0 $lower_orient] y orient
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  dict set bank_orient $name $orient
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Removes the rows, or the parts of rows, that overlap a box in microns.
proc clear_rows {x1 y1 x2 y2} {
  global block dbu
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    set count  [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set west_count [expr {($x1 - $origin_x) / $step}]
    set east_first [expr {($x2 - $origin_x + $step - 1) / $step}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient \
        HORIZONTAL $west_count $step
    }
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_first * $step}] \
        $origin_y $orient HORIZONTAL [expr {$count - $east_first}] $step
    }
  }
}

# Channels carry routing only.
foreach row_y [list 0 $upper_y] {
  for {set column 0} {$column < $columns - 1} {incr column} {
    set channel [list [expr {$west_edge + $column * $column_pitch + $bank_width}] $row_y \
      [expr {$west_edge + ($column + 1) * $column_pitch}] [expr {$row_y + $bank_height}]]
    create_blockage -region $channel
    clear_rows {*}$channel
  }
}

# =============================================================================
# Aging monitor keep-out
# =============================================================================

set keepout_center [expr {$west_edge + $keepout_column * $column_pitch + $bank_width / 2.0}]
set keepout_x1 [to_grid [expr {$keepout_center - $keepout_size / 2.0}] $kit_site_width down]
set keepout_x2 [format %.3f [expr {$keepout_x1 + $keepout_size}]]
set keepout_y2 [to_grid [expr {$upper_y - $keepout_gap}] $kit_row_height down]
set keepout_y1 [format %.3f [expr {$keepout_y2 - $keepout_size}]]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]

create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# Rows are cleared 1 um to each side of the keep-out, one row below it and up
# to the partition above it, so that no rail or cell pin reaches into it.
clear_rows [expr {$keepout_x1 - $keepout_clear}] [expr {$keepout_y1 - $kit_row_height}] \
  [expr {$keepout_x2 + $keepout_clear}] $upper_y

# =============================================================================
# Taps
# =============================================================================

tapcell \
  -distance       $kit_tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master  $kit_tap_cell \
  -halo_width_x   $bank_halo \
  -halo_width_y   $bank_halo

# =============================================================================
# Power grid
# =============================================================================

source $flow_dir/grid.tcl

# =============================================================================
# Pins
# =============================================================================

set west [get_ports $west_ports]
set east [get_ports $east_ports]
set ports [concat [all_inputs] [all_outputs]]
if {[llength $west] + [llength $east] != [llength $ports]} {
  error "pins: [llength $ports] ports, [llength $west] west and [llength $east] east"
}

set_io_pin_constraint -region left:*  -pin_names [lmap port $west { get_full_name $port }]
set_io_pin_constraint -region right:* -pin_names [lmap port $east { get_full_name $port }]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# =============================================================================
# Checks
# =============================================================================

check_macros [list $upper_orient $lower_orient]

# Each partition lies in its row's orientation, on the track step, and every
# pin on a vertical layer lies on that layer's top-level track. Both
# orientations keep x, so a pin's x is the outline's plus its own.
set faults {}
set step [expr {round($bank_track_step * $dbu)}]
foreach name [dict keys $bank_orient] {
  set inst [$block findInst $name]
  set x1   [[$inst getBBox] xMin]
  if {[$inst getOrient] ne [dict get $bank_orient $name]} {
    lappend faults "$name is [$inst getOrient], not [dict get $bank_orient $name]"
  }
  if {$x1 % $step} {
    lappend faults "$name at x [expr {double($x1) / $dbu}] is off the $bank_track_step um step"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} continue
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
        set center [expr {$x1 + ([$shape xMin] + [$shape xMax]) / 2}]
        if {($center - $origin) % $pitch} {
          lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
}
if {[llength $faults]} {
  error "partitions: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
}
puts "partitions: [dict size $bank_orient] in their row's orientation, every pin on a track"

# =============================================================================
# Floorplan record
# =============================================================================

set lines [list \
  [format "%-28s %9.3f x %.3f um" "partition"    $bank_width $bank_height] \
  [format "%-28s %9.3f x %.3f um" "die"          $die_width $die_height] \
  [format "%-28s %9.3f um"        "west strip"   $west_edge] \
  [format "%-28s %9.3f um"        "east strip"   [expr {$die_width - $west_edge - ($columns - 1) * $column_pitch - $bank_width}]] \
  [format "%-28s %9.3f um"        "channel"      [expr {$column_pitch - $bank_width}]] \
  [format "%-28s %9.3f um"        "spine"        [expr {$die_height - 2 * $bank_height}]] \
  [format "%-28s %s"              "keep-out"     "$keepout on $keepout_layers"]]
foreach name [lsort -dictionary [dict keys $bank_orient]] {
  set box [[$block findInst $name] getBBox]
  lappend lines [format "%-28s %-3s %9.3f %9.3f" $name [dict get $bank_orient $name] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
write_report 2_floorplan.txt [join $lines \n]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" \
  $die_width $die_height $bank_width $bank_height]

save_stage 2_1_floorplan

# =============================================================================
# Scan swap
# =============================================================================

scan_check_gates scan_en
scan_swap_flops scan_en
global_connect
check_supplies 1

save_stage 2_2_scan_swap
