# =============================================================================
# kit.tcl : ASAP7 views, corners and cell roles
# =============================================================================

# ---- Settings from the environment ------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---- Kit --------------------------------------------------------------------

set kit_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

set kit_tech_lef     $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site         asap7sc7p5t
set kit_site_width   0.054
set kit_row_height   0.270
set kit_tap_cell     TAPCELL_ASAP7_75t_R
set kit_tap_distance 25
set kit_dont_use     {*x1p*_ASAP7* *xp*_ASAP7*}

# Cell roles, by master name
set kit_tap_pattern        TAPCELL*
set kit_fill_patterns      {FILLER* DECAP*}
set kit_clock_gate_pattern ICG*
# Timing repair also puts CKINVDC inverters on data nets, chains included.
set kit_repeater_patterns  {BUF* HB* INV* CKINVDC*}
set kit_inverter_pattern   INV*
set kit_tie_pattern        TIE*
set kit_plain_register_patterns {DFF* DHL* DLL*}

# Liberty families and their release dates
set kit_liberty_families {
  AO     211120
  INVBUF 220122
  OA     211120
  SEQ    220123
  SIMPLE 211120
}

# ---- Scan twins -------------------------------------------------------------

# Plain flop, its scan twin, and whether the twin's output is inverted against
# the flop's. Every scan flop of the kit has QN only.
set kit_scan_twins {
  DFFHQNx1 {SDFHx1 same}
  DFFHQNx2 {SDFHx2 same}
  DFFHQNx3 {SDFHx3 same}
  DFFHQx4  {SDFHx4 inverted}
}
set kit_scan_inverter INVx2

# ---- Views ------------------------------------------------------------------

proc kit_cell_name {base flavour} {
  return ${base}_ASAP7_75t_$flavour
}

proc kit_read_lefs {flavours macros} {
  global kit_dir kit_tech_lef
  read_lef $kit_tech_lef
  foreach flavour $flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
  }
}

proc kit_read_liberty {corner flavours macros} {
  global kit_dir kit_liberty_families
  foreach flavour $flavours {
    foreach {family date} $kit_liberty_families {
      set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "kit: no single Liberty file for $family ${flavour}VT $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  # Macros have a typical view only, which stands for every corner.
  foreach macro $macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

proc kit_make_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}

proc kit_wire_values {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}
