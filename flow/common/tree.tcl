# =============================================================================
# tree.tcl : clock tree nets, trunk layers and macro clock pins
# =============================================================================

# ---- Tree nets --------------------------------------------------------------

proc tree_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "tree: no net on port $port"
  }
  return [$bterm getNet]
}

# The cell that passes the clock on from this input pin, or NULL where the
# pin ends the tree: repeaters through their input, clock gates through CLK.
proc tree_passes {iterm} {
  global kit_repeater_patterns kit_clock_gate_pattern
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  foreach pattern $kit_repeater_patterns {
    if {[string match $pattern $name]} {
      return $inst
    }
  }
  if {[string match $kit_clock_gate_pattern $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    return $inst
  }
  return NULL
}

# Every net of the tree below the port, split into leaf nets, which reach a
# register or macro clock pin, and trunk nets, which reach only tree cells.
# The trunk is thus the path from the root through the last buffer level
# above the leaves.
proc tree_nets {port} {
  set trunk {}
  set leaf  {}
  set queue [list [tree_port_net $port]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set ends 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [tree_passes $iterm]
      if {$inst eq "NULL"} {
        set ends 1
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    if {$ends} {
      lappend leaf $net
    } else {
      lappend trunk $net
    }
  }
  dict create trunk $trunk leaf $leaf
}

# ---- Macro clock pins -------------------------------------------------------

# Takes a macro's clock pin off its net, so that the tree builder leaves it
# out and does not give it a macro tree of its own.
proc tree_detach_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "tree: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "tree: $inst_name/$pin is on no net"
  }
  $iterm disconnect
  return $iterm
}

# The net that the root buffer drives, or the port's own net where the tree
# starts without one.
proc tree_root_net {port} {
  set net   [tree_port_net $port]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [tree_passes [lindex $loads 0]]
    if {$inst ne "NULL"} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

# Hangs the pin on a chain of buffers of its own, fed from the given net of
# the tree, so that the macro is clocked ahead of the registers. Each stage
# is {cell x y}, a place in um, the last one driving the pin. The chain is
# left alone by later repairs, which would otherwise balance it with the
# leaves. Returns the chain's nets, the pin's last.
proc tree_attach_pin {iterm root stages} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  set name  "[string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]"
  set input $root
  set cells {}
  set nets  {}
  set index 0
  foreach stage $stages {
    lassign $stage buffer x y
    set master [$db findMaster $buffer]
    if {$master eq "NULL"} {
      error "tree: no cell $buffer"
    }
    set cell [odb::dbInst_create $block $master ${name}_buffer_$index]
    set net  [odb::dbNet_create $block ${name}_clock_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $net
    $cell setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    lappend nets $net
    set input $net
    incr index
  }
  $iterm connect $input
  global_connect
  foreach cell $cells net $nets {
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "tree: [$inst getName]/[[$iterm getMTerm] getName] on [llength $stages] buffers from [$root getName]"
  return $nets
}

# Middle of a pin's shape, in um
proc tree_pin_location {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---- Trunk layers -----------------------------------------------------------

# Routed wire length by layer in microns, vias left out
proc tree_wire_lengths {nets} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set shape  [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set lengths {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} continue
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  dict map {layer length} $lengths { expr {double($length) / $dbu} }
}

# Share of the trunk's routed wire on the trunk layers, with the lengths
proc tree_trunk_share {port layers} {
  set lengths [tree_wire_lengths [dict get [tree_nets $port] trunk]]
  set total 0.0
  set kept  0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    if {$layer in $layers} {
      set kept [expr {$kept + $length}]
    }
  }
  if {$total == 0.0} {
    error "tree: the trunk below $port has no routed wire"
  }
  list [expr {100.0 * $kept / $total}] $total $lengths
}

proc check_trunk_share {port layers least} {
  lassign [tree_trunk_share $port $layers] share total lengths
  set parts [lmap {layer length} $lengths { format "%s %.1f" $layer $length }]
  if {$share < $least} {
    error [format "tree: %.1f %% of %.1f um of trunk wire on %s, under %.1f %% (%s)" \
      $share $total [join $layers /] $least [join $parts {, }]]
  }
  puts [format "tree: %.1f %% of %.1f um of trunk wire on %s (%s)" $share $total [join $layers /] [join $parts {, }]]
  return $share
}

# ---- Arrivals and transitions -----------------------------------------------

# Register clock pins with their latency in one scene, midway between early
# and late, as sign-off counts them. Macros and clock gates are no sinks.
proc tree_arrivals {scene} {
  global kit_clock_gate_pattern
  set found {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match $kit_clock_gate_pattern [$master getName]]} continue
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Worst transition at any register clock pin in one scene, macros and
# clock gates included, in ps
proc tree_register_slew {scene} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3])}]
    }
  }
  return $worst
}

# Latency, skew and transition of the tree, one row a scene
proc tree_rows {scenes} {
  set rows [list [format "%-10s %10s %10s %10s %10s %12s" scene "least ps" "mean ps" "most ps" "skew ps" "slew ps"]]
  foreach {scene mode corner} $scenes {
    set latencies [dict values [tree_arrivals $scene]]
    if {![llength $latencies]} {
      error "tree: no register clock pin is timed in scene $scene"
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most  [tcl::mathfunc::max {*}$latencies]
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend rows [format "%-10s %10.1f %10.1f %10.1f %10.1f %12.1f" $scene $least $mean $most \
      [expr {$most - $least}] [tree_register_slew $scene]]
  }
  return $rows
}
