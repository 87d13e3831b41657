# =============================================================================
# figures.tcl : cell counts, utilization and threshold shares
# =============================================================================

# Cells by role and flavour. Utilization counts cells, taps and macros over
# the core, as the floorplan's target does, and leaves fill out.
proc layout_counts {} {
  global kit_tap_pattern kit_fill_patterns
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set counts [dict create cells 0 taps 0 fill 0 macros 0 area 0.0 R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set filler 0
    foreach pattern $kit_fill_patterns {
      if {[string match $pattern $name]} { set filler 1 }
    }
    if {$filler} {
      dict incr counts fill
      continue
    }
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match $kit_tap_pattern $name]} {
      dict incr counts taps
    } else {
      dict incr counts cells
      if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] && [dict exists $counts $flavour]} {
        dict incr counts $flavour
      }
    }
  }
  dict set counts core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $counts
}

proc layout_rows {} {
  set counts [layout_counts]
  set cells  [expr {max(1, [dict get $counts cells])}]
  list \
    [format "%-36s %10.2f %%" "utilization, cells, taps and SRAM" [expr {100.0 * [dict get $counts area] / [dict get $counts core]}]] \
    [format "%-36s %10d"      "cells, taps and fill left out"     [dict get $counts cells]] \
    [format "%-36s %10d"      "taps"                              [dict get $counts taps]] \
    [format "%-36s %10d"      "fill cells"                        [dict get $counts fill]] \
    [format "%-36s %10.1f %%" "SLVT share"                        [expr {100.0 * [dict get $counts SL] / $cells}]] \
    [format "%-36s %10.1f %%" "LVT share"                         [expr {100.0 * [dict get $counts L] / $cells}]] \
    [format "%-36s %10.1f %%" "RVT share"                         [expr {100.0 * [dict get $counts R] / $cells}]]
}

proc check_slvt_share {most} {
  set counts [layout_counts]
  set share  [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]
  if {$share > $most} {
    error [format "cells: SLVT share %.1f %% over %.1f %%" $share $most]
  }
  puts [format "cells: %d, SLVT share %.1f %%" [dict get $counts cells] $share]
  return $share
}

# Sites of the rows that no instance covers. Standard cells stand in one
# row each, macros may cover several.
proc open_row_sites {} {
  set block [ord::get_db_block]
  set taken {}
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict incr taken [$box yMin] [$box dx]
  }
  set open 0
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set used [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : 0}]
    foreach macro $macros {
      lassign $macro x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
        incr used [expr {max(0, min($x2, [$box xMax]) - max($x1, [$box xMin]))}]
      }
    }
    incr open [expr {([$box dx] - $used) / [[$row getSite] getWidth]}]
  }
  return $open
}

# Input pins of an instance that a hold buffer of the repair drives
proc hold_buffered_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match hold* [[$other getInst] getName]]} {
        incr count
      }
    }
  }
  return $count
}
