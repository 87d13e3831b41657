# =============================================================================
# floorplan_targets.tcl : layout held to floorplan and scan targets
# =============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../$::env(DESIGN)/setup.tcl

set def_file $::env(DEF)
set stage    [setting STAGE placed]

# ---- Targets ----------------------------------------------------------------

# The specification's figures, held here apart from the flow's own settings.
# Utilization is due on the final layout. A placed layout must leave room for
# the tree and repair, so it is held to a window below the target.
set target_percent      53.0
set final_window        {52.0 54.0}
set placed_window       {47.0 53.0}
set target_pin_layers   {M3 M5}
set target_top_layer    M6
set target_chains       4
set chain_spread        0.01
set clock_pin_offset    1.0
set outer_edge_gap      1.0

# ---- Layout -----------------------------------------------------------------

kit_read_lefs $flavours $macros
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set results {}
proc verdict {item pass figure} {
  global results
  lappend results [list $item [expr {$pass ? "pass" : "FAIL"}] $figure]
}

proc such_as {names} {
  expr {[llength $names] ? ", such as [join [lrange [lsort -unique $names] 0 2] {, }]" : ""}
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc level {layer} {
  global tech
  [$tech findLayer $layer] getRoutingLevel
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# =============================================================================
# Flow settings
# =============================================================================

verdict settings/utilization [expr {$target_utilization == $target_percent}] "$target_utilization %"
verdict settings/pin_layers [expr {[lsort $pin_layers] eq $target_pin_layers && $clock_layer in $target_pin_layers}] \
  "$pin_layers, clock on $clock_layer"
verdict settings/routing_layers [expr {[level $max_routing_layer] <= [level $target_top_layer]}] \
  "$min_routing_layer to $max_routing_layer"
verdict settings/scan_chains [expr {$scan_chains == $target_chains}] $scan_chains

# =============================================================================
# Utilization
# =============================================================================

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[matches [$master getName] $kit_fill_patterns]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set window [expr {$stage eq "final" ? $final_window : $placed_window}]
verdict utilization [expr {$utilization >= [lindex $window 0] && $utilization <= [lindex $window 1]}] \
  [format "%.2f %% at the %s stage, window %s %%" $utilization $stage [join $window " to "]]

# =============================================================================
# Pins
# =============================================================================

set off_edge {}
set off_layer {}
set clock_x ""
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend off_edge [$bterm getName]
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
      lappend off_edge [$bterm getName]
    }
    if {[[$box getTechLayer] getName] ni $target_pin_layers} {
      lappend off_layer [$bterm getName]
    }
    if {[$bterm getName] eq $clock_port} {
      set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
verdict pins/spine_edge [expr {![llength $off_edge]}] \
  "[expr {$signal_pins - [llength $off_edge]}] of $signal_pins on the south edge[such_as $off_edge]"
verdict pins/layers [expr {![llength $off_layer]}] \
  "[expr {$signal_pins - [llength $off_layer]}] of $signal_pins on [join $target_pin_layers { or }][such_as $off_layer]"
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
verdict pins/clock_middle [expr {$clock_x ne "" && abs($clock_x - $middle) <= $clock_pin_offset * $dbu}] \
  [expr {$clock_x eq "" ? "no clock pin" : "[microns [expr {$clock_x - $middle}]] um from the middle"}]

# =============================================================================
# SRAM
# =============================================================================

# Its pins must lie on an upright edge, since they are on M4, a horizontal
# layer, and that edge must face into the core. Its far edge lies against the
# core's outer edge, opposite the spine.
set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
verdict sram/count [expr {[llength $srams] == 1}] "[llength $srams] macros"
foreach sram $srams {
  set name [$sram getName]
  set box  [$sram getBBox]
  set sides {}
  set off_track 0
  set tracks [[$block findTrackGrid [$tech findLayer $sram_track_layer]] getGridY]
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { dict set sides west 1 }
    if {[$pin xMax] == [$box xMax]} { dict set sides east 1 }
    if {[$pin yMin] == [$box yMin]} { dict set sides south 1 }
    if {[$pin yMax] == [$box yMax]} { dict set sides north 1 }
    if {[lsearch -exact -integer $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} { incr off_track }
  }
  set sides [dict keys $sides]
  set west_gap [expr {[$box xMin] - [$core xMin]}]
  set east_gap [expr {[$core xMax] - [$box xMax]}]
  set facing [expr {$west_gap <= $east_gap ? "east" : "west"}]
  verdict sram/pins_inward [expr {$sides eq $facing}] "$name [$sram getOrient], pins on its [join $sides {, }] side, open core to its $facing"
  verdict sram/pins_on_tracks [expr {$off_track == 0}] "$off_track pins off the $sram_track_layer tracks"
  verdict sram/outer_edge [expr {[$core yMax] - [$box yMax] <= $outer_edge_gap * $dbu}] \
    "[microns [expr {[$core yMax] - [$box yMax]}]] um below the core's north edge"
  verdict sram/fixed [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}] [$sram getPlacementStatus]
}

# =============================================================================
# Scan
# =============================================================================

proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

# Loads of a net through repeaters: {iterm ...} and the ports reached.
proc loads {net} {
  global kit_repeater_patterns
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[matches [[$inst getMaster] getName] $kit_repeater_patterns]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      } else {
        lappend found $iterm
      }
    }
  }
  list $found $ports
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    dict set flops [$inst getName] 0
  } elseif {[matches [[$inst getMaster] getName] $kit_plain_register_patterns]} {
    lappend plain [$inst getName]
  }
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [loads $net] sinks ports
    if {"scan_out\[$chain\]" in $ports} { set ended 1; break }
    set next [lmap iterm $sinks { if {[[$iterm getMTerm] getName] ne "SI"} continue; set iterm }]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    if {[dict get $flops [$inst getName]]} break
    dict set flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} { lappend broken $chain }
}
set chained [llength [lsearch -all [dict values $flops] 1]]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/chains [expr {![llength $broken]}] "chains of $lengths flops[expr {[llength $broken] ? ", broken: $broken" : ""}]"
verdict scan/balance [expr {$spread <= max(1, $chain_spread * $mean)}] "longest minus shortest $spread flops"
verdict scan/every_flop [expr {$chained == [dict size $flops] && ![llength $plain]}] \
  "$chained of [dict size $flops] scan flops on a chain, [llength $plain] flops without scan"

set enable [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$enable getITerms] {
  if {![matches [[[$iterm getInst] getMaster] getName] $kit_repeater_patterns]} { incr direct }
}
set reached 0
foreach iterm [lindex [loads $enable] 0] {
  if {[[$iterm getMTerm] getName] eq "SE"} { incr reached }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match $kit_clock_gate_pattern [[$inst getMaster] getName]]} { incr gates }
}
verdict scan/enable_tree [expr {$direct == 0 && $reached == [dict size $flops] + $gates}] \
  "port drives [llength [$enable getITerms]] pins, $direct of them unbuffered, reaches $reached of [expr {[dict size $flops] + $gates}] SE pins"

# =============================================================================
# Routing layers
# =============================================================================

set top_level [level $target_top_layer]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? [[$shape getBlockVia] getTopLayer] : [$shape getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above [$net getName] }
    }
  }
}

# Signal wires are read from the DEF's text, which lists each routed layer.
set file [open $def_file]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[string match "NETS *" $line]} { set in_nets 1 }
  if {[string match "END NETS*" $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line -> layer] && [$tech findLayer $layer] ne "NULL" &&
      [level $layer] > $top_level} {
    lappend above $layer
  }
}
close $file
verdict routing/top_layer [expr {![llength $above]}] \
  "[llength $above] pins, straps or wires above $target_top_layer[such_as $above]"

# =============================================================================
# Verdict
# =============================================================================

set failed 0
puts [format "%-24s %-6s %s" check result figure]
foreach result $results {
  lassign $result item outcome figure
  puts [format "%-24s %-6s %s" $item $outcome $figure]
  if {$outcome ne "pass"} { incr failed }
}
if {$failed} {
  puts "FLOORPLAN TARGETS FAIL: $failed of [llength $results] checks"
  exit 1
}
puts "FLOORPLAN TARGETS PASS: [llength $results] checks on $def_file"
exit 0
