# =============================================================================
# handoff.tcl : hand-off figures of both levels against their targets
# =============================================================================

# OpenROAD Tcl, so that cells and tree nets are found by the flow's own procedures

set checks_dir  [file dirname [file normalize [info script]]]
set project_dir [file normalize $checks_dir/../..]

source $project_dir/flow/common/kit.tcl
source $checks_dir/pending.tcl
source $project_dir/flow/common/tree.tcl
source $project_dir/flow/common/figures.tcl
source $project_dir/flow/fse_top/timing.tcl
source $project_dir/flow/handoff/model_arcs.tcl

# ---- Targets ----------------------------------------------------------------

# The specification's budgets, held here apart from the flow's own settings
set slvt_most        32.0
set utilization_most 53.00
set channel_most     12.0
set trunk_least      95.0
set trunk_targets    {fse_bank {M5 M6} fse_top {M6 M7}}
set top_clock_mux    u_clock_mux.u_mux

set handoff_dir [file normalize [setting HANDOFF_DIR $project_dir/build/handoff]]
set report_file [file normalize [setting HANDOFF_REPORT $handoff_dir/handoff.txt]]
set view_dirs   [dict create \
  fse_bank [file normalize [setting HANDOFF_BANK_VIEWS $handoff_dir/fse_bank/lib]] \
  fse_top  [file normalize [setting HANDOFF_TOP_VIEWS $handoff_dir/fse_top/lib]]]
set view_corners {SS TT FF}

# =============================================================================
# Procedures
# =============================================================================

set results {}
set details {}

# Runs one measurement, which returns {measured pass}. A measurement that
# cannot be made is a miss.
proc judge {level figure target script} {
  global results
  if {[catch {uplevel 1 $script} outcome]} {
    set outcome [list "not measured: $outcome" 0]
  }
  lassign $outcome measured pass
  lappend results [list $level $figure $target $measured [expr {$pass eq "listed" ? "listed" : $pass ? "pass" : "FAIL"}]]
}

proc detail {line} {
  global details
  lappend details $line
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Routing and cut layers that a via joins, bottom first
proc via_layers {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "unknown via $name"
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Wire length by layer in DEF units, from one net statement of the NETS
# section. Patches (RECT) and virtual links carry no length.
proc route_lengths {statement} {
  set tokens  [regexp -all -inline {\S+} $statement]
  set count   [llength $tokens]
  set lengths {}
  set routing 0
  set layer   ""
  set point   {}
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "+"} {
      set routing [expr {[lindex $tokens $i+1] in {ROUTED FIXED COVER NOSHIELD}}]
      if {$routing} {
        set layer [lindex $tokens [incr i 2]]
        set point {}
      }
      continue
    }
    if {!$routing} continue
    switch -- $token {
      NEW {
        set layer [lindex $tokens [incr i]]
        set point {}
      }
      ( - VIRTUAL {
        if {$token eq "VIRTUAL"} { incr i }
        set values {}
        while {[incr i] < $count && [lindex $tokens $i] ne ")"} {
          lappend values [lindex $tokens $i]
        }
        if {[llength $values] ni {2 3}} {
          error "unreadable point ( $values ) on $layer"
        }
        lassign $values x y
        if {$x eq "*"} { set x [lindex $point 0] }
        if {$y eq "*"} { set y [lindex $point 1] }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
          error "unreadable point ( $values ) on $layer"
        }
        if {[llength $point] && $token ne "VIRTUAL"} {
          dict incr lengths $layer [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        }
        set point [list $x $y]
      }
      RECT        { incr i 6 }
      MASK - STYLE - TAPERRULE { incr i }
      TAPER - N - S - E - W - FN - FS - FE - FW - ; {}
      default {
        lassign [via_layers $token] bottom top
        if {$layer eq $bottom} {
          set layer $top
        } elseif {$layer eq $top} {
          set layer $bottom
        } else {
          error "via $token does not reach $layer"
        }
      }
    }
  }
  return $lengths
}

# One pass over the DEF's text: the sections it holds, and the statements of
# the named nets.
proc def_text {def names} {
  set wanted {}
  foreach name $names {
    dict set wanted [plain_name $name] 1
  }
  set sections {}
  set statements {}
  set in_nets 0
  set current ""
  set stream [open $def]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(DIEAREA|ROW|COMPONENTS|NETS|END NETS|END DESIGN)\M} $line -> section]} {
      dict set sections $section 1
      set in_nets [expr {$section eq "NETS" ? 1 : ($section eq "END NETS" ? 0 : $in_nets)}]
      continue
    }
    if {!$in_nets} continue
    if {$current eq "" && [regexp {^\s*-\s+(\S+)} $line -> name] && [dict exists $wanted [plain_name $name]]} {
      set current [plain_name $name]
    }
    if {$current ne ""} {
      dict append statements $current "$line\n"
      if {[string first ";" $line] >= 0} { set current "" }
    }
  }
  close $stream
  list $sections $statements
}

# =============================================================================
# Figures
# =============================================================================

proc measure_slvt {level} {
  global slvt_most
  set counts [layout_counts]
  set cells [dict get $counts cells]
  if {$cells == 0} {
    error "no standard cells in the layout"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  detail [format "%-9s SLVT %d, LVT %d, RVT %d of %d cells, %d taps and %d fill and decap cells left out" \
    $level [dict get $counts SL] [dict get $counts L] [dict get $counts R] $cells \
    [dict get $counts taps] [dict get $counts fill]]
  list [format "%.2f %% (%d of %d)" $share [dict get $counts SL] $cells] [expr {$share <= $slvt_most}]
}

proc measure_utilization {level} {
  global utilization_most
  set counts [layout_counts]
  if {[dict get $counts core] <= 0.0} {
    error "no rows, so no core area"
  }
  if {[dict get $counts macros] != 1 || [dict get $counts cells] == 0} {
    error "[dict get $counts macros] SRAMs and [dict get $counts cells] cells, not one SRAM and its cells"
  }
  set percent [format %.2f [expr {100.0 * [dict get $counts area] / [dict get $counts core]}]]
  detail [format "%-9s %.2f um2 of cells, taps and SRAM over %.2f um2 of core" \
    $level [dict get $counts area] [dict get $counts core]]
  set listed [listed_figure handoff/$level/utilization]
  if {$percent > $utilization_most && $listed ne "" && $percent <= $listed} {
    return [list "$percent %, listed up to $listed %" listed]
  }
  list "$percent %" [expr {$percent <= $utilization_most}]
}

# Gaps between neighbouring partitions, west to east where their extents
# overlap in y and south to north where they overlap in x. The spine, between
# a lower partition placed MX and an upper one placed R0, is no channel.
proc measure_channels {level} {
  global channel_most
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  if {[llength $partitions] < 2} {
    error "[llength $partitions] partitions placed"
  }
  set gaps {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set east  ""
    set north ""
    foreach other $partitions {
      if {$other eq $inst} continue
      set far [$other getBBox]
      set beside [expr {[$far yMin] < [$box yMax] && [$far yMax] > [$box yMin]}]
      set above  [expr {[$far xMin] < [$box xMax] && [$far xMax] > [$box xMin]}]
      if {$beside && [$far xMin] + [$far xMax] > [$box xMin] + [$box xMax] &&
          ($east eq "" || [$far xMin] < [[$east getBBox] xMin])} {
        set east $other
      }
      if {$above && [$far yMin] + [$far yMax] > [$box yMin] + [$box yMax] &&
          ($north eq "" || [$far yMin] < [[$north getBBox] yMin])} {
        set north $other
      }
    }
    if {$east ne ""} {
      lappend gaps [list [$inst getName] [$east getName] [expr {double([[$east getBBox] xMin] - [$box xMax]) / $dbu}]]
    }
    if {$north ne "" && !([$inst getOrient] eq "MX" && [$north getOrient] eq "R0")} {
      lappend gaps [list [$inst getName] [$north getName] [expr {double([[$north getBBox] yMin] - [$box yMax]) / $dbu}]]
    }
  }
  if {![llength $gaps]} {
    error "no two partitions face each other across a channel"
  }
  foreach gap $gaps {
    lassign $gap west east width
    detail [format "%-9s channel %s to %s %10.3f um" $level $west $east $width]
  }
  set widths [lmap gap $gaps { lindex $gap 2 }]
  set widest    [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  list [format "%.2f um widest of %d, narrowest %.2f um" $widest [llength $gaps] $narrowest] \
    [expr {$widest <= $channel_most && $narrowest >= 0.0}]
}

proc measure_trunk {level trunk statements} {
  global trunk_least trunk_targets
  set layers [dict get $trunk_targets $level]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set totals {}
  foreach net $trunk {
    set name [plain_name [$net getName]]
    if {![dict exists $statements $name]} {
      error "trunk net $name is not in the NETS section"
    }
    dict for {layer length} [route_lengths [dict get $statements $name]] {
      dict incr totals $layer $length
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $totals]]
  if {$total == 0} {
    error "no routed wire on [llength $trunk] trunk nets"
  }
  set kept 0
  foreach layer $layers {
    if {[dict exists $totals $layer]} { incr kept [dict get $totals $layer] }
  }
  set share [expr {100.0 * $kept / $total}]
  set parts [lmap layer [lsort -dictionary [dict keys $totals]] {
    format "%s %.1f" $layer [expr {double([dict get $totals $layer]) / $dbu}]
  }]
  detail [format "%-9s trunk of %d nets, um by layer: %s" $level [llength $trunk] [join $parts {, }]]
  list [format "%.2f %% of %.1f um" $share [expr {double($total) / $dbu}]] [expr {$share >= $trunk_least}]
}

# ---- Timing models ----------------------------------------------------------

# Every late arc of an aged model must lie above the same arc of the fresh
# model of its mode and corner. Early arcs have the same factors in both
# grades, so they are shown but not compared.
proc measure_clock_to_out {level} {
  global view_dirs view_corners view_rows
  set models {}
  foreach family {func shift} {
    foreach corner $view_corners {
      foreach age {aged fresh} {
        set name ${level}_${family}_${age}_$corner
        set file [dict get $view_dirs $level]/$name.lib
        if {![file readable $file]} {
          error "no timing model $file"
        }
        dict set models $name [model_arcs $file]
      }
    }
  }

  # The shown pin is the latest output of the main model.
  set main [dict get $models ${level}_func_aged_SS]
  set shown ""
  dict for {pin values} $main {
    if {$shown eq "" || [lindex $values 1] > [lindex [dict get $main $shown] 1]} {
      set shown $pin
    }
  }
  dict for {name arcs} $models {
    regexp {_(func|shift)_(aged|fresh)_(\w+)$} $name -> family age corner
    lassign [dict get $arcs $shown] clock late_rise late_fall early_rise early_fall
    lappend view_rows [format "%-9s %-12s %-6s %-20s %-6s %10.2f %10.2f %10.2f %10.2f" \
      $level ${family}_$age $corner $shown $clock $late_rise $late_fall $early_rise $early_fall]
  }

  set compared 0
  set below {}
  dict for {name arcs} $models {
    if {![string match *_aged_* $name]} continue
    set fresh [dict get $models [string map {_aged_ _fresh_} $name]]
    dict for {pin values} $arcs {
      if {![dict exists $fresh $pin]} {
        error "$pin has a clock-to-output arc in $name and none in the fresh model"
      }
      foreach aged [lrange $values 1 2] other [lrange [dict get $fresh $pin] 1 2] edge {rise fall} {
        incr compared
        if {$aged <= $other} {
          lappend below "$name $pin $edge"
        }
      }
    }
  }
  if {[llength $below]} {
    return [list "[llength $below] of $compared not above fresh, such as [lindex $below 0]" 0]
  }
  list "$compared of $compared late arcs above fresh" 1
}

# =============================================================================
# Levels
# =============================================================================

source $project_dir/flow/fse_bank/setup.tcl
set bank_def   [file normalize [setting HANDOFF_BANK_DEF $results_dir/final.def]]
set bank_clock $clock_port
set cell_lefs  [list $flavours $macros]

source $project_dir/flow/fse_top/setup.tcl
set top_def       [file normalize [setting HANDOFF_TOP_DEF $results_dir/final.def]]
set partition_lef [file normalize [setting HANDOFF_BANK_LEF $bank_lef]]

kit_read_lefs {*}$cell_lefs

set layouts [list \
  fse_bank $bank_def {} {slvt_share utilization trunk_layers} \
  fse_top  $top_def  $partition_lef {slvt_share channel_width trunk_layers}]

foreach {level def extra_lef figures} $layouts {
  set targets [dict create \
    slvt_share    [format "at most %.0f %%" $slvt_most] \
    utilization   [format "at most %.2f %%" $utilization_most] \
    channel_width [format "at most %.0f um" $channel_most] \
    trunk_layers  [format "at least %.0f %% on %s" $trunk_least [join [dict get $trunk_targets $level] -]]]

  # ---- Layout ---------------------------------------------------------------

  set failure ""
  if {![file readable $def]} {
    set failure "no layout $def"
  } elseif {$extra_lef ne "" && ![file readable $extra_lef]} {
    set failure "no partition abstract $extra_lef"
  } elseif {[catch {
    if {$extra_lef ne ""} { read_lef $extra_lef }
    read_def $def
  } message]} {
    set failure "layout not read: $message"
  }

  # ---- Trunk nets and DEF text ----------------------------------------------

  set trunk {}
  set trunk_failure ""
  if {$failure eq ""} {
    if {[catch {
      if {$level eq "fse_bank"} {
        set trunk [dict get [tree_nets $bank_clock] trunk]
      } else {
        set trunk [dict get [top_tree_nets [top_clock_root $top_clock_mux]] trunk]
      }
    } message]} {
      set trunk_failure $message
    }
    lassign [def_text $def [lmap net $trunk { $net getName }]] sections statements
    set missing [lmap section {DIEAREA ROW COMPONENTS NETS {END DESIGN}} {
      expr {[dict exists $sections $section] ? [continue] : $section}
    }]
    if {[llength $missing]} {
      set failure "DEF without [join $missing {, }]"
    }
  }

  # ---- Figures --------------------------------------------------------------

  foreach figure $figures {
    set target [dict get $targets $figure]
    if {$failure ne ""} {
      judge $level $figure $target { error $failure }
      continue
    }
    switch $figure {
      slvt_share    { judge $level $figure $target { measure_slvt $level } }
      utilization   { judge $level $figure $target { measure_utilization $level } }
      channel_width { judge $level $figure $target { measure_channels $level } }
      trunk_layers  {
        judge $level $figure $target {
          if {$trunk_failure ne ""} { error $trunk_failure }
          measure_trunk $level $trunk $statements
        }
      }
    }
  }

  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
}

# =============================================================================
# Timing models
# =============================================================================

set view_rows {}
foreach level {fse_bank fse_top} {
  judge $level clock_to_out "aged late above fresh" { measure_clock_to_out $level }
}

# =============================================================================
# Report
# =============================================================================

set failed [llength [lsearch -all -index 4 $results FAIL]]
set lines [list "Hand-off figures on the final layouts and timing models" ""]
lappend lines [format "%-9s %-14s %-22s %-42s %s" level figure target measured result]
foreach result $results {
  lappend lines [format "%-9s %-14s %-22s %-42s %s" {*}$result]
}
lappend lines "" "Layouts"
lappend lines [format "%-9s %s" fse_bank $bank_def]
lappend lines [format "%-9s %s, partition abstract %s" fse_top $top_def $partition_lef]
lappend lines "" "Timing models"
foreach level {fse_bank fse_top} {
  lappend lines [format "%-9s %s" $level [dict get $view_dirs $level]]
}
lappend lines "" "Clock to output, one arc of each model in ps"
lappend lines [format "%-9s %-12s %-6s %-20s %-6s %10s %10s %10s %10s" \
  level mode corner pin clock "late rise" "late fall" "early rise" "early fall"]
lappend lines {*}$view_rows
lappend lines "" "Measurements"
lappend lines {*}$details
lappend lines "" "Counting rules"
lappend lines \
  "SLVT share counts the level's own logic cells. Taps, fill and decap cells are physical only and" \
  "are left out, as are the SRAM and the partitions. Utilization counts cells, taps and the SRAM," \
  "without fill and decap, over the core. Channels are measured between the outlines of placed" \
  "partitions that face each other, the spine excepted. The trunk holds every clock net below the" \
  "root that reaches tree cells only (buffers, inverters and clock gate clock pins), from the clock" \
  "port in the partition and from the clock mux output at the top. Its wire length is summed by" \
  "layer from the routed segments of the DEF, without vias and patches. Each clock-to-output arc is" \
  "read at the first entry of its table, the smallest clock transition and load, and the pin shown" \
  "is the latest output of the level's func_aged model at SS. An aged model passes where each of" \
  "its late arcs lies above the same arc of the fresh model of its mode and corner."
lappend lines ""
set listed [llength [lsearch -all -index 4 $results listed]]
if {$failed} {
  lappend lines "HAND-OFF FAIL: $failed of [llength $results] figures"
} elseif {$listed} {
  lappend lines "HAND-OFF OPEN: $listed of [llength $results] figures missed and listed in signoff/pending, the rest pass"
} else {
  lappend lines "HAND-OFF PASS: [llength $results] figures"
}

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
