# =============================================================================
# floorplan.tcl : fse_bank outline, SRAM, taps, grid, pins and scan swap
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
kit_read_liberty $corner $flavours $macros
read_verilog $netlist_file
link_design $design
read_constraints $sdc_files
set_dont_use $kit_dont_use
check_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc to_grid {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$steps * $step}
}

# =============================================================================
# Outline
# =============================================================================

# ---- Areas of the synthesized netlist ---------------------------------------

set cell_area  0.0
set swap_area  0.0
set sram_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_insts $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavour] && [dict exists $kit_scan_twins $base]} {
    lassign [dict get $kit_scan_twins $base] twin polarity
    set swap_area [expr {$swap_area + [master_area [$db findMaster [kit_cell_name $twin $flavour]]] - [master_area $master]}]
    if {$polarity eq "inverted"} {
      set swap_area [expr {$swap_area + [master_area [$db findMaster [kit_cell_name $kit_scan_inverter $flavour]]]}]
    }
  }
}
if {[llength $sram_insts] != 1} {
  error "floorplan: expected one SRAM, found [llength $sram_insts]"
}
set sram      [lindex $sram_insts 0]
set sram_w    [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_h    [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set sram_area [expr {$sram_w * $sram_h}]

set port_count [llength [lsearch -all -inline -not [lmap port [all_inputs] { get_name $port }] $clock_port]]
incr port_count [llength [all_outputs]]
set port_area [expr {$port_count * [master_area [$db findMaster $port_buffer]]}]
set tap_area  [master_area [$db findMaster $kit_tap_cell]]

# ---- Core for the target on the final layout --------------------------------

# Taps depend on the rows, so the core is sized three times over.
set logic_area [expr {($cell_area + $swap_area) * (1.0 + $growth) + $port_area}]
set taps 0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($logic_area + $taps * $tap_area + $sram_area) / ($target_utilization / 100.0)}]
  set core_w [to_grid [expr {sqrt($core_area / $outline_aspect)}] $kit_site_width up]
  set core_h [to_grid [expr {$core_area / $core_w}] $kit_row_height up]
  set rows   [expr {round($core_h / $kit_row_height)}]
  set taps   [expr {$rows * (2 + int(ceil($core_w / (2.0 * $kit_tap_distance))))}]
}
set sized_w $core_w
set sized_h $core_h
lassign $frozen_die die_w die_h
set core_w [expr {$die_w - 2 * $core_margin}]
set core_h [expr {$die_h - 2 * $core_margin}]
puts [format "floorplan: netlist sized for %.3f x %.3f um of core, frozen core %.3f x %.3f um" \
  $sized_w $sized_h $core_w $core_h]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
  -site      $kit_site
kit_make_tracks

# =============================================================================
# SRAM
# =============================================================================

# Against the outer (north) edge and the west edge, pins toward the data path.
# Its bottom edge steps down to the M4 pitch, so its pins meet the tracks.
set track_pitch [expr {double([[$tech findLayer $sram_track_layer] getPitch]) / $dbu}]
set sram_x $core_margin
set sram_y [to_grid [expr {$core_margin + $core_h - $sram_h}] $track_pitch down]

place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $sram_orientation -exact
$sram setPlacementStatus FIRM
check_macros [list $sram_orientation]

# =============================================================================
# Taps
# =============================================================================

tapcell \
  -distance       $kit_tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master  $kit_tap_cell \
  -halo_width_x   $sram_halo_x \
  -halo_width_y   $sram_halo_y

# =============================================================================
# Power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---- Rails and straps -------------------------------------------------------

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- SRAM -------------------------------------------------------------------

# The core's M5 straps cross the SRAM's M4 supply bars and take vias there.
define_pdn_grid -name sram -macro -cells [[$sram getMaster] getName] \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies 1

# =============================================================================
# Pins
# =============================================================================

# ---- Order along the spine edge ---------------------------------------------

proc bus_bits {bus} {
  set bits {}
  foreach port [get_ports -quiet "$bus*"] {
    set name [get_name $port]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp [format {^%s\[(\d+)\]$} $bus] $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $bus"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set order {}
foreach bus $pins_west { lappend order {*}[bus_bits $bus] }
set bytes [llength [bus_bits $pins_slice_enable]]
set slices {}
foreach bus $pins_slice_buses { dict set slices $bus [bus_bits $bus] }
for {set byte 0} {$byte < $bytes} {incr byte} {
  foreach bus $pins_slice_buses {
    lappend order {*}[lrange [dict get $slices $bus] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  }
  lappend order [lindex [bus_bits $pins_slice_enable] $byte]
}
foreach bus $pins_east { lappend order {*}[bus_bits $bus] }

set signals [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]
set signals [lsearch -all -inline -not $signals $clock_port]
if {[lsort $signals] ne [lsort -unique $order]} {
  error "pins: the order names [llength [lsort -unique $order]] ports, the design has [llength $signals]"
}

# ---- Free tracks ------------------------------------------------------------

# Pins keep off the grid's upright straps on their layer, so that each runs
# straight in.
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getDY] > [$shape getDX]} {
        dict lappend strap_spans [[$shape getTechLayer] getName] [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

proc free_tracks {layer x_low x_high} {
  global block tech strap_spans
  set tech_layer [$tech findLayer $layer]
  set keep  [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
  set spans [expr {[dict exists $strap_spans $layer] ? [dict get $strap_spans $layer] : {}}]
  set free  {}
  foreach x [[$block findTrackGrid $tech_layer] getGridX] {
    if {$x < $x_low || $x > $x_high} continue
    set clear 1
    foreach span $spans {
      if {$x > [lindex $span 0] - $keep && $x < [lindex $span 1] + $keep} { set clear 0; break }
    }
    if {$clear} { lappend free $x }
  }
  return $free
}

# Spreads count pins evenly over the free tracks of each pin layer, half on
# each, and returns {x layer} in order from west to east.
proc pin_slots {count x_low x_high} {
  global pin_layers
  set slots {}
  set layer_count [llength $pin_layers]
  for {set i 0} {$i < $layer_count} {incr i} {
    set layer [lindex $pin_layers $i]
    set share [expr {($count + $layer_count - 1 - $i) / $layer_count}]
    set free  [free_tracks $layer $x_low $x_high]
    if {[llength $free] < $share} {
      error "pins: $share pins need more than the [llength $free] free $layer tracks"
    }
    for {set pin 0} {$pin < $share} {incr pin} {
      set index [expr {$share > 1 ? round(double($pin) * ([llength $free] - 1) / ($share - 1)) : [llength $free] / 2}]
      lappend slots [list [lindex $free $index] $layer]
    }
  }
  lsort -integer -index 0 $slots
}

# ---- Placement of the pins --------------------------------------------------

proc place_signal_pin {name x layer} {
  global tech dbu pin_length
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length]
}

set middle    [expr {round($die_w / 2 * $dbu)}]
set gap       [expr {round($clock_gap * $dbu)}]
set margin    [expr {round($pin_end_margin * $dbu)}]
set clock_x   ""
foreach x [free_tracks $clock_layer [expr {$middle - $gap}] [expr {$middle + $gap}]] {
  if {$clock_x eq "" || abs($x - $middle) < abs($clock_x - $middle)} { set clock_x $x }
}
place_signal_pin $clock_port $clock_x $clock_layer

set half [expr {([llength $order] + 1) / 2}]
set west_slots [pin_slots $half $margin [expr {$clock_x - $gap}]]
set east_slots [pin_slots [expr {[llength $order] - $half}] [expr {$clock_x + $gap}] [expr {round($die_w * $dbu) - $margin}]]
foreach name $order slot [concat $west_slots $east_slots] {
  place_signal_pin $name {*}$slot
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports without a pin, such as [lrange $unplaced 0 4]"
}

# =============================================================================
# Floorplan record
# =============================================================================

set placed_taps [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] $kit_tap_pattern]]
set predicted [expr {100.0 * ($logic_area + $placed_taps * $tap_area + $sram_area) / ($core_w * $core_h)}]
write_report floorplan.txt [join [list \
  [format "%-36s %10.3f x %.3f um" "die"                          $die_w $die_h] \
  [format "%-36s %10.3f x %.3f um" "core"                         $core_w $core_h] \
  [format "%-36s %10.1f um2"       "netlist cells"                $cell_area] \
  [format "%-36s %10.1f um2"       "scan swap"                    $swap_area] \
  [format "%-36s %10.1f um2"       "port buffers ($port_count)"   $port_area] \
  [format "%-36s %10.1f um2"       "SRAM"                         $sram_area] \
  [format "%-36s %10d"             "taps"                         $placed_taps] \
  [format "%-36s %10.1f %%"        "growth allowed for tree and repair" [expr {100 * $growth}]] \
  [format "%-36s %10.2f %%"        "utilization predicted at the end" $predicted] \
  [format "%-36s %10s"             "SRAM placed" "[$sram getOrient] at [expr {double([lindex [$sram getLocation] 0]) / $dbu}] [expr {double([lindex [$sram getLocation] 1]) / $dbu}]"] \
  [format "%-36s %10d"             "signal pins" [expr {[llength $order] + 1}]] \
  ] "\n"]
puts [format "floorplan: die %.3f x %.3f um, utilization predicted at the end %.2f %%" $die_w $die_h $predicted]

save_stage 2_1_floorplan

# =============================================================================
# Scan swap
# =============================================================================

scan_check_gates scan_en
scan_swap_flops scan_en
global_connect
check_supplies 1

save_stage 2_2_scan_swap
