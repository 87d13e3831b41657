# =============================================================================
# floorplan_targets.tcl : layout held to floorplan and scan targets
# =============================================================================

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/../$::env(DESIGN)/setup.tcl
source $checks_dir/pending.tcl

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

# The top's own figures. Its chains follow the partitions' 32 on the scan
# ports, and each partition chain passes one stage register on its way in and
# one on its way out, which lie at the west edge once the chains are stitched.
set top_aspect_window  {1.8 2.2}
set top_columns        4
set top_upper_orient   R0
set top_lower_orient   MX
set top_channel_most   12.0
set top_keepout_size   20.0
set top_keepout_column 2
set top_keepout_layers {M1 M2 M3 M4}
set top_east_ports     {l2_* snp_*}
set top_signal_layer   M7
set top_first_chain    32
set bank_chains        4
set stage_reach        20.0

# Chains are stitched after the first placement, so a floorplan is held to
# what exists by then.
set stitched [expr {$design ne "fse_top" || $stage ne "floorplan"}]

# ---- Layout -----------------------------------------------------------------

kit_read_lefs $flavours $macros
if {$design eq "fse_top"} {
  read_lef $bank_lef
}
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

# A miss that signoff/pending lists is reported and does not fail the check.
proc listed_miss {item figure} {
  global results
  lappend results [list $item listed $figure]
}

proc not_judged {item reason} {
  global results
  lappend results [list $item n/a $reason]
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

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

if {$design eq "fse_bank"} {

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
set figure [format "%.2f %% at the %s stage, window %s %%" $utilization $stage [join $window " to "]]
set listed [listed_figure floorplan_targets/$design/utilization]
if {$listed ne "" && $utilization > [lindex $window 1] && $utilization <= $listed} {
  listed_miss utilization "$figure, listed in signoff/pending up to $listed %"
} else {
  verdict utilization [expr {$utilization >= [lindex $window 0] && $utilization <= [lindex $window 1]}] $figure
}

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

} else {

# =============================================================================
# Outline
# =============================================================================

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline/aspect [expr {$aspect >= [lindex $top_aspect_window 0] && $aspect <= [lindex $top_aspect_window 1]}] \
  [format "%s x %s um, %.2f:1, window %s" [microns [$die dx]] [microns [$die dy]] $aspect [join $top_aspect_window " to "]]

# =============================================================================
# Partitions
# =============================================================================

# Banks 0 to 3 form the upper row and banks 4 to 7 the lower row, west to
# east, so that column c holds banks c and c + 4.
set banks {}
set others {}
set wrong_orient {}
set loose {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_bank(\d+)$} [$inst getName] -> number] || $number >= 2 * $top_columns} {
    lappend others [$inst getName]
    continue
  }
  dict set banks $number $inst
  set row_orient [expr {$number < $top_columns ? $top_upper_orient : $top_lower_orient}]
  if {[$inst getOrient] ne $row_orient} {
    lappend wrong_orient "[$inst getName] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
}
set count_ok [expr {[dict size $banks] == 2 * $top_columns && ![llength $others]}]
verdict partitions/count $count_ok "[dict size $banks] partitions, [llength $others] other blocks[such_as $others]"

set misplaced {}
set gaps {}
if {$count_ok} {
  set upper_y [[[dict get $banks 0] getBBox] yMin]
  set lower_y [[[dict get $banks $top_columns] getBBox] yMin]
  for {set column 0} {$column < $top_columns} {incr column} {
    set upper [[dict get $banks $column] getBBox]
    set lower [[dict get $banks [expr {$column + $top_columns}]] getBBox]
    if {[$upper yMin] != $upper_y || [$lower yMin] != $lower_y || [$upper xMin] != [$lower xMin]} {
      lappend misplaced "column $column"
    }
    if {$column == 0} continue
    foreach row [list 0 $top_columns] {
      set west [[dict get $banks [expr {$row + $column - 1}]] getBBox]
      set east [[dict get $banks [expr {$row + $column}]] getBBox]
      lappend gaps [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    }
  }
  if {$lower_y + [[[dict get $banks $top_columns] getBBox] getDY] > $upper_y} {
    lappend misplaced "upper row not above the lower row"
  }
}
verdict partitions/rows [expr {$count_ok && ![llength $misplaced]}] \
  "[expr {$count_ok ? "two rows of $top_columns" : "no rows"}][expr {[llength $misplaced] ? ", out of line: [join $misplaced {, }]" : ""}]"
verdict partitions/orient [expr {$count_ok && ![llength $wrong_orient]}] \
  "upper $top_upper_orient, lower $top_lower_orient[such_as $wrong_orient]"
verdict partitions/fixed [expr {$count_ok && ![llength $loose]}] "[llength $loose] not fixed[such_as $loose]"
set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : "none"}]
set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : "none"}]
verdict partitions/channels [expr {[llength $gaps] && $widest <= $top_channel_most && $narrowest > 0}] \
  "[llength $gaps] channels, $narrowest to $widest um, at most $top_channel_most um"

# =============================================================================
# Keep-out
# =============================================================================

# The keep-out is the area obstructed on routing layers, with a placement
# blockage over the same area.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set placement_blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend placement_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[dict size $obstructed] != 1} {
  foreach item {size layers place cells wires} {
    verdict keepout/$item 0 "[dict size $obstructed] obstructed areas, not one"
  }
} else {
  set keepout [lindex [dict keys $obstructed] 0]
  lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set layers [lsort -unique [dict get $obstructed $keepout]]
  set size [list [microns [expr {$keepout_x2 - $keepout_x1}]] [microns [expr {$keepout_y2 - $keepout_y1}]]]
  verdict keepout/size [expr {abs([lindex $size 0] - $top_keepout_size) < 0.001 && abs([lindex $size 1] - $top_keepout_size) < 0.001}] \
    "[join $size { x }] um at [microns $keepout_x1] [microns $keepout_y1]"
  verdict keepout/layers [expr {$layers eq [lsort $top_keepout_layers] && $keepout in $placement_blocked}] \
    "routing blocked on [join $layers {, }], placement [expr {$keepout in $placement_blocked ? "blocked" : "open"}]"

  # Inside the spine, across the third column and clear of the spine's
  # centre line
  set where {}
  if {$count_ok} {
    set spine_y1 [[[dict get $banks $top_columns] getBBox] yMax]
    set spine_y2 [[[dict get $banks 0] getBBox] yMin]
    set centre_y [expr {($spine_y1 + $spine_y2) / 2}]
    set column_box [[dict get $banks $top_keepout_column] getBBox]
    set centre_x [expr {($keepout_x1 + $keepout_x2) / 2}]
    if {$keepout_y1 < $spine_y1 || $keepout_y2 > $spine_y2} { lappend where "outside the spine" }
    if {$centre_x < [$column_box xMin] || $centre_x > [$column_box xMax]} {
      lappend where "not beside column [expr {$top_keepout_column + 1}]"
    }
    if {$keepout_y1 <= $centre_y && $keepout_y2 >= $centre_y} { lappend where "on the centre line" }
  } else {
    lappend where "no partitions to place it by"
  }
  verdict keepout/place [expr {![llength $where]}] \
    [expr {[llength $where] ? [join $where {, }] : "in the spine beside column [expr {$top_keepout_column + 1}], [microns [expr {min(abs($keepout_y1 - $centre_y), abs($keepout_y2 - $centre_y))}]] um off the centre line"}]

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} { lappend inside [$inst getName] }
  }
  verdict keepout/cells [expr {![llength $inside]}] "[llength $inside] cells inside[such_as $inside]"

  # Special wires and routed wires, vias by the layers that they join
  proc shape_layers {shape} {
    if {![$shape isVia]} {
      return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
  }
  set wires {}
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box {*}$keepout]} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set on [[$box getTechLayer] getName]
        }
        foreach layer $on {
          if {$layer in $top_keepout_layers} { lappend wires "[$net getName] $layer" }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        if {![overlaps $shape {*}$keepout]} continue
        foreach layer [shape_layers $shape] {
          if {$layer in $top_keepout_layers} { lappend wires "[$net getName] $layer" }
        }
      }
    }
  }
  verdict keepout/wires [expr {![llength $wires]}] \
    "[llength $wires] special or routed shapes on [join $top_keepout_layers {, }] inside[such_as $wires]"
}

# =============================================================================
# Pins
# =============================================================================

# Core, clock, reset and test ports on the west edge, L2 and snoop ports on
# the east edge
set off_west {}
set off_east {}
set counts [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[matches $name $top_east_ports] ? "east" : "west"}]
  dict incr counts $side
  set pins [$bterm getBPins]
  set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  set on_edge [expr {[llength $pins] == 1}]
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
      if {$x != $edge || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} { set on_edge 0 }
    }
  }
  if {!$on_edge} { lappend off_$side $name }
}
verdict pins/west_edge [expr {![llength $off_west]}] \
  "[expr {[dict get $counts west] - [llength $off_west]}] of [dict get $counts west] core and test ports on the west edge[such_as $off_west]"
verdict pins/east_edge [expr {![llength $off_east]}] \
  "[expr {[dict get $counts east] - [llength $off_east]}] of [dict get $counts east] L2 and snoop ports on the east edge[such_as $off_east]"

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

# Follows a chain from its input port, flop by flop, and gives its length and
# whether it reaches its own output port.
proc trace_chain {chain} {
  global block flops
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
  list $length $ended
}

set first_chain [expr {$design eq "fse_top" ? $top_first_chain : 0}]
set expected_partitions [expr {$design eq "fse_top" ? 2 * $top_columns : 0}]

# ---- Partition chains -------------------------------------------------------

# At the top, port bit 4b + i reaches pin i of bank b and returns from it,
# through exactly one stage register of the RTL on each side, which lies
# beside the west edge once the chains are stitched.
if {$design eq "fse_top"} {
  set faults {}
  set far {}
  set staged 0
  set wanted 1

  # Stage register on a net, if its loads are one scan flop and nothing else
  proc stage_register {net} {
    lassign [loads $net] sinks ports
    set cells [lsort -unique [lmap iterm $sinks { $iterm getInst }]]
    if {[llength $cells] != 1 || [llength $ports] || ![scan_flop [lindex $cells 0]]} {
      return NULL
    }
    lindex $cells 0
  }

  proc note_stage {flop} {
    global flops far die dbu stage_reach
    dict set flops [$flop getName] 1
    lassign [$flop getLocation] x
    if {$x - [$die xMin] > $stage_reach * $dbu} { lappend far [$flop getName] }
  }

  for {set bit 0} {$bit < $expected_partitions * $bank_chains} {incr bit} {
    set bank  [$block findInst u_bank[expr {$bit / $bank_chains}]]
    set index [expr {$bit % $bank_chains}]
    set in    [$block findBTerm "scan_in\[$bit\]"]
    if {$bank eq "NULL" || $in eq "NULL" || [$in getNet] eq "NULL"} {
      lappend faults "scan_in\[$bit\] or its partition missing"
      continue
    }

    set net [$in getNet]
    set stages 0
    set reached 0
    while {$net ne "NULL" && $stages <= 1} {
      lassign [loads $net] sinks ports
      if {[llength $sinks] == 1 && [lindex $sinks 0] eq [$bank findITerm "scan_in\[$index\]"] && ![llength $ports]} {
        set reached 1
        break
      }
      set flop [stage_register $net]
      if {$flop eq "NULL"} break
      note_stage $flop
      incr stages
      incr staged
      set net [[$flop findITerm QN] getNet]
    }
    if {!$reached || $stages != $wanted} {
      lappend faults "scan_in\[$bit\] reaches [$bank getName]/scan_in\[$index\] [expr {$reached ? "through $stages flops, not $wanted" : "not alone"}]"
    }

    set net [[$bank findITerm "scan_out\[$index\]"] getNet]
    set stages 0
    set ended 0
    while {$net ne "NULL" && $stages <= 1} {
      lassign [loads $net] sinks ports
      if {"scan_out\[$bit\]" in $ports && ![llength $sinks] && [llength $ports] == 1} { set ended 1; break }
      set flop [stage_register $net]
      if {$flop eq "NULL"} break
      note_stage $flop
      incr stages
      incr staged
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended || $stages != $wanted} {
      lappend faults "[$bank getName]/scan_out\[$index\] reaches scan_out\[$bit\] [expr {$ended ? "through $stages flops, not $wanted" : "not at all"}]"
    }
  }
  verdict scan/partition_chains [expr {![llength $faults]}] \
    "[expr {$expected_partitions * $bank_chains - [llength $faults]}] of [expr {$expected_partitions * $bank_chains}] partition chains on their ports, $staged stage registers[expr {[llength $faults] ? "; [join [lrange $faults 0 1] {; }]" : ""}]"
  if {$stitched} {
    verdict scan/stage_registers [expr {![llength $far]}] \
      "[expr {$staged - [llength $far]}] of $staged stage registers within $stage_reach um of the west edge[such_as $far]"
  } else {
    not_judged scan/stage_registers "stage registers come with the chains"
  }
}

# ---- Own chains -------------------------------------------------------------

if {$stitched} {
  set lengths {}
  set broken {}
  for {set chain $first_chain} {$chain < $first_chain + $target_chains} {incr chain} {
    lassign [trace_chain $chain] length ended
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
} else {
  not_judged scan/chains "chains are stitched after the first placement"
  not_judged scan/balance "chains are stitched after the first placement"
  verdict scan/every_flop [expr {![llength $plain]}] \
    "[dict size $flops] scan flops, [llength $plain] flops without scan[such_as $plain]"
}

if {$stitched} {
  set enable [[$block findBTerm scan_en] getNet]
  set direct 0
  foreach iterm [$enable getITerms] {
    if {![matches [[[$iterm getInst] getMaster] getName] $kit_repeater_patterns]} { incr direct }
  }
  set reached 0
  set partitions 0
  foreach iterm [lindex [loads $enable] 0] {
    switch [[$iterm getMTerm] getName] {
      SE      { incr reached }
      scan_en { if {[[[$iterm getInst] getMaster] isBlock]} { incr partitions } }
    }
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match $kit_clock_gate_pattern [[$inst getMaster] getName]]} { incr gates }
  }
  set figure "port drives [llength [$enable getITerms]] pins, $direct of them unbuffered, reaches $reached of [expr {[dict size $flops] + $gates}] SE pins"
  if {$expected_partitions} {
    append figure " and $partitions of $expected_partitions partitions"
  }
  verdict scan/enable_tree [expr {$direct == 0 && $reached == [dict size $flops] + $gates && $partitions == $expected_partitions}] $figure
} else {
  not_judged scan/enable_tree "the enable tree comes with the chains"
}

# =============================================================================
# Routing layers
# =============================================================================

# The partition keeps everything to its top layer. The top keeps signals to
# its own and has supply straps above.
set signal_layer [expr {$design eq "fse_top" ? $top_signal_layer : $target_top_layer}]
set top_level [level $signal_layer]
set above {}
foreach bterm [$block getBTerms] {
  if {$design eq "fse_top" && [$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {$design eq "fse_top" && [$net getSigType] in {POWER GROUND}} continue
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
  "[llength $above] [expr {$design eq "fse_top" ? "signal pins or wires" : "pins, straps or wires"}] above $signal_layer[such_as $above]"

# =============================================================================
# Verdict
# =============================================================================

set failed 0
set open 0
set listed 0
puts [format "%-24s %-6s %s" check result figure]
foreach result $results {
  lassign $result item outcome figure
  puts [format "%-24s %-6s %s" $item $outcome $figure]
  if {$outcome eq "FAIL"} { incr failed }
  if {$outcome eq "n/a"} { incr open }
  if {$outcome eq "listed"} { incr listed }
}
set judged [expr {[llength $results] - $open}]
if {$failed} {
  puts "FLOORPLAN TARGETS FAIL: $failed of $judged checks"
  exit 1
}
if {$listed} {
  puts "FLOORPLAN TARGETS OPEN: $listed of $judged checks missed and listed in signoff/pending, the rest pass on $def_file"
  exit 0
}
puts "FLOORPLAN TARGETS PASS: $judged checks on $def_file[expr {$open ? ", $open left to the placed stage" : ""}]"
exit 0
