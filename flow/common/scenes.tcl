# =============================================================================
# scenes.tcl : timing scenes by mode and corner
# =============================================================================

# ---- Liberty ----------------------------------------------------------------

proc kit_liberty_files {corner flavours macros} {
  global kit_dir kit_liberty_families
  set files {}
  foreach flavour $flavours {
    foreach {family date} $kit_liberty_families {
      set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "kit: no single Liberty file for $family ${flavour}VT $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  # Macros have a typical view only, which stands for every corner.
  foreach macro $macros {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Reads every corner's cells once. Run it before read_db.
proc read_scene_libraries {scenes flavours macros} {
  set read {}
  foreach {scene mode corner} $scenes {
    if {$corner in $read} continue
    foreach file [kit_liberty_files $corner $flavours $macros] {
      read_liberty $file
    }
    lappend read $corner
  }
}

# ---- Scenes -----------------------------------------------------------------

# Setup and hold are repaired in the main mode at both corners, each with its
# own grade derates. Shift at the fast corner adds the hold of the chains and
# of the scan enable. The other scenes are only reported.
set repair_scenes {
  SS        func_aged   SS
  FF        func_aged   FF
  shift_FF  shift_aged  FF
}
set report_scenes {
  TT        func_aged   TT
  fresh_SS  func_fresh  SS
  fresh_FF  func_fresh  FF
}

# Each scene is {name mode corner}. Its mode, named MODE_CORNER, holds the
# constraints as sign-off reads them for that mode and corner, so that each
# corner keeps its own grade derates.
proc scene_mode {mode corner} {
  return ${mode}_$corner
}

proc read_scene_constraints {mode corner files} {
  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE)   [dict get {SS slow TT typical FF fast} $corner]
  set_mode [scene_mode $mode $corner]
  read_constraints $files
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Behind a clock tree the constraints are read once more when every scene
# stands, since a mode's port budgets count from its own clock's arrivals,
# which only its own scene times.
proc define_scenes {scenes flavours macros files} {
  set defined [lmap scene [sta::scenes] { $scene name }]
  foreach {scene mode corner} $scenes {
    read_scene_constraints $mode $corner $files
    if {$scene ni $defined} {
      define_scene $scene -mode [scene_mode $mode $corner] \
        -liberty [kit_liberty_files $corner $flavours $macros]
    }
  }
  if {$::clock_tree_built} {
    reread_scene_constraints $scenes $files
  }
}

# Reads each scene's constraints again, as once the clock tree stands the
# port budgets count from the registers' mean clock arrival.
proc reread_scene_constraints {scenes files} {
  foreach {scene mode corner} $scenes {
    read_scene_constraints $mode $corner $files
  }
}

# ---- Figures ----------------------------------------------------------------

proc scene_slack {scene side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

proc scene_tns {scene side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
}

# Worst setup and hold slack and their totals, one row a scene
proc scene_slack_rows {scenes} {
  set rows [list [format "%-10s %-18s %10s %12s %10s %12s" scene mode "setup ps" "setup TNS" "hold ps" "hold TNS"]]
  foreach {scene mode corner} $scenes {
    lappend rows [format "%-10s %-18s %10.1f %12.1f %10.1f %12.1f" $scene [scene_mode $mode $corner] \
      [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
  }
  return $rows
}

# Fails on a missed setup or hold check in any of the scenes.
proc check_scene_timing {scenes} {
  set missed {}
  foreach {scene mode corner} $scenes {
    foreach {side check} {max setup min hold} {
      set slack [scene_slack $scene $side]
      if {$slack < 0.0} {
        lappend missed [format "%s %s %.1f ps" $scene $check $slack]
      }
    }
  }
  if {[llength $missed]} {
    error "timing: [join $missed {, }]"
  }
  puts "timing: setup and hold met in [expr {[llength $scenes] / 3}] scenes"
}

# Fails on any pin over its slew or capacitance limit. Case analysis on the
# given ports is lifted first, since a held net is passed over otherwise,
# and is left lifted.
proc check_limits {scenes held_ports} {
  foreach {scene mode corner} $scenes {
    set_mode [scene_mode $mode $corner]
    unset_case_analysis [get_ports $held_ports]
  }
  set names [lmap {scene mode corner} $scenes { set scene }]
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -scenes $names
  }
  set count [regexp -all {VIOLATED} $text]
  if {$count} {
    puts $text
    error "limits: $count pins over their slew or capacitance limit"
  }
  puts "limits: slew and capacitance met in [llength $names] scenes"
}
