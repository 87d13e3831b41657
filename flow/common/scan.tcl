# =============================================================================
# scan.tcl : scan flop swap, chain stitching and enable tree
# =============================================================================

# ---- Nets and places --------------------------------------------------------

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

# ---- Clock gates ------------------------------------------------------------

proc scan_check_gates {enable_port} {
  global kit_clock_gate_pattern
  set enable [scan_port_net $enable_port]
  set wrong {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $kit_clock_gate_pattern [[$inst getMaster] getName]]} continue
    incr count
    if {[[$inst findITerm SE] getNet] ne $enable} { lappend wrong [$inst getName] }
  }
  if {[llength $wrong]} {
    error "scan: [llength $wrong] clock gates without their test enable on $enable_port, such as [lrange $wrong 0 4]"
  }
  puts "scan: $count clock gates, each with its test enable on $enable_port"
}

# ---- Flop swap --------------------------------------------------------------

# Replaces every plain flop by its scan twin under the same name, with SE on
# the enable and SI left open for stitching. A twin whose output is inverted
# gets an inverter, so that every functional load sees the flop's old value.
proc scan_swap_flops {enable_port} {
  global kit_scan_twins kit_scan_inverter kit_clock_gate_pattern
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [scan_port_net $enable_port]
  set swapped  0
  set inverted 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match $kit_clock_gate_pattern $name] || [scan_is_flop $inst]} continue
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $name -> base flavour] || ![dict exists $kit_scan_twins $base]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    lassign [dict get $kit_scan_twins $base] twin polarity
    set twin_master [$db findMaster [kit_cell_name $twin $flavour]]
    if {$twin_master eq "NULL"} {
      error "scan: [kit_cell_name $twin $flavour] is not loaded"
    }

    set inst_name [$inst getName]
    set new [odb::dbInst_create $block $twin_master "${inst_name}_scan_twin"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      if {$pin eq "Q" && $polarity eq "inverted"} {
        set inverter [odb::dbInst_create $block [$db findMaster [kit_cell_name $kit_scan_inverter $flavour]] \
                      "${inst_name}_scan_inverter"]
        set qn [odb::dbNet_create $block "${inst_name}_scan_qn"]
        [$new findITerm QN] connect $qn
        [$inverter findITerm A] connect $qn
        [$inverter findITerm Y] connect $net
        incr inverted
        continue
      }
      set target [$new findITerm $pin]
      if {$target eq "NULL"} {
        error "scan: $twin has no pin $pin of $name"
      }
      $target connect $net
    }
    [$new findITerm SE] connect $enable

    if {[$inst isPlaced]} {
      $new setOrient [$inst getOrient]
      $new setLocation {*}[$inst getLocation]
      $new setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $new rename $inst_name
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted of them with an output inverter"
  return $swapped
}

# ---- Chain stitching --------------------------------------------------------

# Cuts the placed scan flops into equal strips by x, one a chain, and orders
# each strip as a serpentine of horizontal bands that starts at the south.
proc scan_order_chains {count band_height} {
  set block [ord::get_db_block]
  set band  [$block micronsToDbu $band_height]
  set flops {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    lappend flops [list $inst {*}[scan_center $inst]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    lappend chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  }
  return $chains
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Removes what drives a scan output before stitching: the tie cell, and the
# repeaters between it and the port.
proc scan_free_output {port_net} {
  global kit_tie_pattern kit_repeater_patterns
  set net $port_net
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set tie  [string match $kit_tie_pattern $name]
    if {!$tie && ![scan_matches $name $kit_repeater_patterns]} {
      error "scan: [$port_net getName] is driven by [$inst getName], which is neither tie nor repeater"
    }
    set input NULL
    if {!$tie} {
      set input [[$inst getFirstInput] getNet]
    }
    odb::dbInst_destroy $inst
    if {$net ne $port_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL" || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]] != 0} return
    set net $input
  }
}

# Chains take the port bits from the first given on, 0 unless told.
proc scan_stitch_chains {chains in_port out_port buffer {first 0}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set index $first
  foreach chain $chains {
    set previous [scan_port_net "$in_port\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst QN]
    }

    set out_net [scan_port_net "$out_port\[$index\]"]
    scan_free_output $out_net
    set out_buffer [odb::dbInst_create $block [$db findMaster $buffer] "${out_port}${index}_buffer"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    $out_buffer setLocation {*}[scan_center [lindex $chain end]]
    $out_buffer setPlacementStatus PLACED
    incr index
  }
}

proc scan_write_chains {chains file {first 0}} {
  set out [open $file w]
  set index $first
  foreach chain $chains {
    puts $out "chain $index flops [llength $chain]"
    foreach inst $chain { puts $out "  [$inst getName]" }
    incr index
  }
  close $out
}

# ---- Enable tree ------------------------------------------------------------

# Splits pins at the median of their wider spread until no group has more
# than the fanout.
proc scan_cluster {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $wide $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_cluster [lrange $sorted 0 $half-1] $fanout] [scan_cluster [lrange $sorted $half end] $fanout]
}

# Builds a buffer tree under the enable port, level by level, with buffers at
# the centre of their loads. The tree is marked dont_touch, because the
# enable is a constant in the functional modes and repair would not see it.
proc scan_enable_tree {port buffer fanout} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set root   [scan_port_net $port]
  set master [$db findMaster $buffer]
  set level  0
  set tree   {}

  while {[llength [$root getITerms]] > $fanout} {
    set pins [lmap iterm [$root getITerms] { list $iterm {*}[scan_center [$iterm getInst]] }]
    set group 0
    foreach cluster [scan_cluster $pins $fanout] {
      set name "${port}_tree_${level}_$group"
      set inst [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block $name]
      set xs [lmap pin $cluster { lindex $pin 1 }]
      set ys [lmap pin $cluster { lindex $pin 2 }]
      foreach pin $cluster {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
      lappend tree $inst $net
      incr group
    }
    incr level
  }
  # Supplies first: global_connect passes over dont_touch cells.
  global_connect
  foreach {inst net} $tree {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  set added [expr {[llength $tree] / 2}]
  puts "scan: $port drives [llength [$root getITerms]] buffers, $added buffers in $level levels"
  return $added
}
