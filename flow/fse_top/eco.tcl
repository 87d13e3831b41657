# =============================================================================
# eco.tcl : fse_top slew ECO on the routed database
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

# Slews bind at the slow corner, and the fast scene keeps the hold check.
set eco_scenes {
  SS        func_aged   SS
  FF        func_aged   FF
}

set ::clock_tree_built 1
top_read_libraries $eco_scenes
read_db $results_dir/5_3_route.odb
top_define_scenes $eco_scenes
kit_wire_values
read_spef $results_dir/5_3_route.spef

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Slew misses
# =============================================================================

# Sign-off's extraction read two spine pins 1.1 and 0.2 ps over the 120 ps
# limit where this flow's read them just under it, so every pin within 5% of
# its limit is taken as a miss.
set slew_margin 0.05

proc slew_misses {scenes} {
  set pins {}
  foreach {scene mode corner} $scenes {
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_slew -violators -digits 2
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string match "*(VIOLATED)*" $line]} {
        lappend pins [lindex $line 0]
      }
    }
  }
  lsort -unique $pins
}

proc tighten_slew_limits {scenes factor} {
  global grade_data_transition
  foreach {scene mode corner} $scenes {
    set_mode [scene_mode $mode $corner]
    set_max_transition [expr {$grade_data_transition * (1.0 - $factor)}] [current_design]
  }
}

# The scan enable is a constant in every mode, so the timer gives its tree
# no slew, while sign-off read 158 ps at SE pins on one layout. The tree is
# timed as switching here.
proc free_held_ports {scenes ports} {
  foreach {scene mode corner} $scenes {
    set_mode [scene_mode $mode $corner]
    unset_case_analysis [get_ports $ports]
  }
}
set held_ports {scan_en}

tighten_slew_limits $eco_scenes $slew_margin
free_held_ports $eco_scenes $held_ports
set near [slew_misses $eco_scenes]
puts "eco: [llength $near] pins within [expr {round(100 * $slew_margin)}]% of their slew limit"

# =============================================================================
# Faster flavour for each driver
# =============================================================================

# R, L and SL cells share their footprint and pins, so a driver takes the
# next faster flavour in place and the routed wires stay as they are.
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

set swapped {}
set stuck {}
foreach name $near {
  set pin [get_pins $name]
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    lappend stuck "$name (no single cell driver)"
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $drivers]]
  if {$inst_name in $swapped} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  set master [[$inst getMaster] getName]
  set faster [faster_flavour $master]
  if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
    lappend stuck "$name (driver $inst_name is $master)"
    continue
  }
  $inst swapMaster [$db findMaster $faster]
  lappend swapped $inst_name
  puts "eco: $inst_name $master -> $faster for $name"
}

# =============================================================================
# Buffers before the far loads
# =============================================================================

# Where a faster driver is not enough, a buffer halfway between the driver
# and the middle of the late loads drives them, and the nets it touches are
# routed again. Only the new buffers may move in legalization. A buffer at
# the loads themselves leaves the whole wire before its own input, which
# missed again on two clock nets of 107 um in run 28.
set eco_buffer [kit_cell_name BUFx4 L]

# The misses are taken again after the swaps. A load pin joins its net's
# buffer. Where the driver's own pin misses, the half of its loads farthest
# from it goes behind the buffer.
proc pin_xy {name} {
  set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc late_loads {scenes} {
  set late_loads [dict create]
  foreach name [slew_misses $scenes] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[get_property $pin direction] eq "input"} {
      dict lappend late_loads $net_name $name
      continue
    }
    lassign [pin_xy $name] driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_xy [get_full_name $load]] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [get_full_name $load]]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    foreach load [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]] {
      dict lappend late_loads $net_name [lindex $load 1]
    }
  }
  dict for {net_name loads} $late_loads {
    dict set late_loads $net_name [lsort -unique $loads]
  }
  return $late_loads
}

proc load_centre {loads} {
  set x 0.0
  set y 0.0
  foreach name $loads {
    lassign [pin_xy $name] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $loads]}]
    set y [expr {$y + $pin_y / [llength $loads]}]
  }
  list $x $y
}

# Late loads spread over a wide area are split into groups of nearby pins,
# each behind a buffer of its own, by a few rounds of nearest-centre
# assignment.
proc load_groups {loads size} {
  set count [expr {int(ceil([llength $loads] / double($size)))}]
  if {$count <= 1} {
    return [list $loads]
  }
  set places {}
  foreach name $loads {
    lassign [pin_xy $name] x y
    lappend places [list $name $x $y]
  }
  set places [lsort -real -index 1 $places]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set place [lindex $places [expr {int(($group + 0.5) * [llength $places] / $count)}]]
    lappend centres [lrange $place 1 2]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set groups [lrepeat $count {}]
    foreach place $places {
      lassign $place name x y
      set best 0
      set best_distance inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $name]]
    }
    set centres [lmap group $groups { expr {[llength $group] ? [load_centre $group] : [list 0 0]} }]
  }
  lmap group $groups { expr {[llength $group] ? $group : [continue]} }
}

# Each round routes the touched nets again and takes the misses afresh from
# the new extraction.
set eco_group_size 4
set buffers {}
set dbu [$block getDefUnits]
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set late_loads [late_loads $eco_scenes]
  if {![dict size $late_loads]} break
  set round_buffers {}
  global_route -start_incremental

  dict for {net_name loads} $late_loads {
    set drivers [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    foreach group [load_groups $loads $eco_group_size] {
      lassign [load_centre $group] x y
      if {[llength $drivers] == 1} {
        lassign [pin_xy [get_full_name $drivers]] driver_x driver_y
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
      set index [llength $buffers]
      set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $group] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index]
      lappend buffers [get_full_name $buffer]
      lappend round_buffers [get_full_name $buffer]
      puts "eco: [get_full_name $buffer] drives [llength $group] loads of $net_name at [format {%.2f %.2f} [expr {$x / $dbu}] [expr {$y / $dbu}]]"
    }
  }

  route_new_cells $round_buffers 5_4_eco
}

# =============================================================================
# Result
# =============================================================================

# The limits are read again as the constraints give them.
reread_scene_constraints $eco_scenes $sdc_files
free_held_ports $eco_scenes $held_ports
set left [slew_misses $eco_scenes]
tighten_slew_limits $eco_scenes $slew_margin
set near_left [slew_misses $eco_scenes]
reread_scene_constraints $eco_scenes $sdc_files

check_placement -verbose
save_stage 5_4_eco

write_report 5_4_eco.txt [join [concat \
  [list [format "%-36s %10d" "pins within [expr {round(100 * $slew_margin)}]% of the slew limit" [llength $near]]] \
  [list [format "%-36s %10d" "drivers moved to a faster flavour" [llength $swapped]]] \
  [list [format "%-36s %10d" "buffers inserted before late loads" [llength $buffers]]] \
  [list [format "%-36s %10d" "pins still within the margin" [llength $near_left]]] \
  [list [format "%-36s %10d" "pins over the limit" [llength $left]]] \
  [list ""] [list "Timing after the ECO, on the route's parasitics"] [scene_slack_rows $eco_scenes] \
  [list ""] [list "Drivers changed"] $swapped [list ""] [list "Buffers inserted"] $buffers \
  [list ""] [list "Left to the buffers"] $stuck] "\n"]

if {[llength $left]} {
  error "eco: [llength $left] pins over their slew limit: [lrange $left 0 4]"
}
puts [format "eco: %d drivers faster, %d buffers, %d pins left within the margin, setup %.1f ps at SS, hold %.1f ps at FF" \
  [llength $swapped] [llength $buffers] [llength $near_left] [scene_slack SS max] [scene_slack FF min]]
