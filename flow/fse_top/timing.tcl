# =============================================================================
# timing.tcl : fse_top scenes, clock tree nets and partition clock offsets
# =============================================================================

# ---- Scenes -----------------------------------------------------------------

# Every corner's cells and the partition's view of that corner, read once
# ahead of read_db
proc top_read_libraries {scenes} {
  global flavours liberty_macros
  read_scene_libraries $scenes $flavours $liberty_macros
  set read {}
  foreach {scene mode corner} $scenes {
    if {$corner in $read} continue
    read_liberty [bank_view $corner]
    lappend read $corner
  }
}

# Once the tree stands, a port budget counts from the registers' mean clock
# arrival in its own scene, which the constraints find only after the scene
# is defined, so they are read once more. Read once, the shift mode's inputs
# counted from the ideal clock and failed hold by 260 ps.
proc top_define_scenes {scenes} {
  global flavours liberty_macros sdc_files
  set defined [lmap scene [sta::scenes] { $scene name }]
  foreach {scene mode corner} $scenes {
    read_scene_constraints $mode $corner $sdc_files
    if {$scene ni $defined} {
      define_scene $scene -mode [scene_mode $mode $corner] \
        -liberty [concat [kit_liberty_files $corner $flavours $liberty_macros] [list [bank_view $corner]]]
    }
  }
  if {$::clock_tree_built} {
    reread_scene_constraints $scenes $sdc_files
  }
}

# ---- Tree nets --------------------------------------------------------------

# The clock enters through the mux at the west edge, so the tree is taken
# from the net that the mux drives.
proc top_clock_root {mux} {
  set inst [[ord::get_db_block] findInst $mux]
  if {$inst eq "NULL" || [$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
    error "tree: no clock net behind $mux"
  }
  [$inst getFirstOutput] getNet
}

# Trunk and leaf nets below the root, split as for a port's tree: a leaf net
# reaches a register, a partition or a macro, a trunk net only tree cells.
proc top_tree_nets {root} {
  set trunk {}
  set leaf  {}
  set queue [list $root]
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

proc top_trunk_share {root layers} {
  set lengths [tree_wire_lengths [dict get [top_tree_nets $root] trunk]]
  set total 0.0
  set kept  0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    if {$layer in $layers} {
      set kept [expr {$kept + $length}]
    }
  }
  if {$total == 0.0} {
    error "tree: the trunk below [$root getName] has no routed wire"
  }
  list [expr {100.0 * $kept / $total}] $total $lengths
}

proc top_check_trunk_share {root layers least} {
  lassign [top_trunk_share $root $layers] share total lengths
  set parts [lmap {layer length} $lengths { format "%s %.1f" $layer $length }]
  set text [format "%.1f %% of %.1f um of trunk wire on %s (%s)" $share $total [join $layers /] [join $parts {, }]]
  if {$share < $least} {
    error "tree: $text, under $least %"
  }
  puts "tree: $text"
  return $share
}

# ---- Arrivals ---------------------------------------------------------------

# Clock arrival at one pin in one scene, midway between early and late
proc top_arrival {pin scene} {
  sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tree: no clock arrival at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

# Worst transition at any load of the tree in one scene, in ps
proc top_worst_slew {root scene} {
  set worst 0.0
  foreach net [concat {*}[dict values [top_tree_nets $root]]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set vertex [lindex [[sta::db_to_sta_pin $iterm] vertices] 0]
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3])}]
      }
    }
  }
  return $worst
}

proc top_tree_rows {root scenes} {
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
      [expr {$most - $least}] [top_worst_slew $root $scene]]
  }
  return $rows
}

# ---- Partition clock offsets ------------------------------------------------

# The partition's own insertion delay at one corner: the late clock tree path
# of its clock pin in that corner's view at the given transition, in the
# view's time unit (ps). A table is read between its two nearest points.
proc bank_insertion {corner slew} {
  set stream [open [bank_view $corner]]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  if {$start < 0 || ![regexp -start $start \
        {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} \
        $text -> template index values]} {
    error "tree: the view [bank_view $corner] gives no clock tree path for clk"
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set table [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {$index eq "" && ![regexp $table $text -> index]} {
    error "tree: no index for the clock tree path in [bank_view $corner]"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x1 x2
  lassign [lrange $values [expr {$i - 1}] $i] y1 y2
  expr {$y1 + ($y2 - $y1) * (min(max($slew, $x1), $x2) - $x1) / ($x2 - $x1)}
}

# For each scene, the partitions' register clock against the top's: arrival at
# the partition's clock pin plus its insertion delay, less the mean arrival at
# the top's registers. A positive offset means that the partition's registers
# are clocked late.
proc bank_clock_rows {scenes} {
  set banks [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]]
  set rows [list [format "%-10s %10s %10s %12s %12s %12s" scene "top mean" insertion "least off" "most off" "mean off"]]
  foreach {scene mode corner} $scenes {
    set latencies [dict values [tree_arrivals $scene]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set offsets {}
    set insertions {}
    foreach bank $banks {
      set pin [get_pins $bank/clk]
      set vertex [lindex [$pin vertices] 0]
      set slew [$vertex slew_scenes_string rise [list [sta::find_scene $scene]] max 0 3]
      set insertion [bank_insertion $corner $slew]
      lappend insertions $insertion
      lappend offsets [expr {[top_arrival $pin $scene] + $insertion - $mean}]
    }
    set insertion [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
    lappend rows [format "%-10s %10.1f %10.1f %12.1f %12.1f %12.1f" $scene $mean $insertion \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  }
  return $rows
}
