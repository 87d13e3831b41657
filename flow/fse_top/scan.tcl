# =============================================================================
# scan.tcl : fse_top chain order and partition chain stages
# =============================================================================

# ---- Chain order ------------------------------------------------------------

# Flops of one leg, in columns of the given width that run up and down in
# turn, west to east or east to west.
proc scan_order_leg {flops column direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    if {$direction eq "west"} {
      set slot [expr {-$slot}]
    }
    lappend keyed [list $slot [expr {$slot % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cuts the placed scan flops into equal bands by y, one a chain. Each chain
# runs east through the lower half of its band and back west through the
# upper half, so that both of its ends lie at the west edge beside the scan
# ports, whose budgets in the functional modes allow no crossing of the die.
proc scan_order_loops {count column_width skip} {
  set block  [ord::get_db_block]
  set column [$block micronsToDbu $column_width]
  set flops  {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || $inst in $skip} continue
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    lappend flops [list $inst {*}[scan_center $inst]]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    lappend chains [concat \
      [scan_order_leg [lrange $band 0 $half-1] $column east] \
      [scan_order_leg [lrange $band $half end] $column west]]
  }
  return $chains
}

# ---- Partition chains -------------------------------------------------------

# The partition pin that a top scan port serves. Port bit 4b + i must reach
# pin i of bank b directly, with nothing else on the net.
proc scan_partition_pin {port bank_prefix per_bank} {
  set block [ord::get_db_block]
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> pin bit]} {
    error "scan: $port is no bit of a scan bus"
  }
  set bank  $bank_prefix[expr {$bit / $per_bank}]
  set index [expr {$bit % $per_bank}]
  set net   [scan_port_net $port]
  set pins  [$net getITerms]
  set found [expr {[llength $pins] == 1 ? [lindex $pins 0] : "NULL"}]
  if {$found eq "NULL" || [[$found getInst] getName] ne $bank ||
      [[$found getMTerm] getName] ne "$pin\[$index\]"} {
    error "scan: $port does not reach $bank/$pin\[$index\] alone"
  }
  return $found
}

# The stage registers of the partition chain ports, from the RTL, in the
# order of the ports. Each one's scan input takes its D net, so that it is one
# pipeline stage in every mode and no chain of the top passes it.
proc scan_stage_flops {ports} {
  set block [ord::get_db_block]
  set stages [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^\\?scan_(in|out)_stage\\?\[(\d+)\\?\]} [$inst getName] -> side bit]} {
      dict lappend stages "scan_$side\[$bit\]" $inst
    }
  }

  set flops {}
  foreach port $ports {
    set found [expr {[dict exists $stages $port] ? [dict get $stages $port] : {}}]
    if {[llength $found] != 1 || ![scan_is_flop [lindex $found 0]]} {
      error "scan: $port has [llength $found] stage registers, or no scan flop"
    }
    set flop [lindex $found 0]
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
      error "scan: [$flop getName] has no D net"
    }
    [$flop findITerm SI] connect $data
    lappend flops $flop
  }
  return $flops
}

# Puts cells at the west edge beside a placed port, to be legalized there.
proc scan_beside_port {port cells inset} {
  set block [ord::get_db_block]
  set pins  [[$block findBTerm $port] getBPins]
  if {![llength $pins]} {
    error "scan: $port is not placed"
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {[[$block getDieArea] xMin] + [$block micronsToDbu $inset]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Global placement draws a stage register toward its partition along its
# long wire, so it is put back beside its port after each placement.
proc scan_stages_to_ports {ports stages inset} {
  foreach port $ports cell $stages {
    scan_beside_port $port [list $cell] $inset
  }
}

proc scan_write_partition_chains {bits bank_prefix per_bank stages file} {
  set out [open $file a]
  foreach bit $bits {in_stage out_stage} $stages {
    set bank  $bank_prefix[expr {$bit / $per_bank}]
    set index [expr {$bit % $per_bank}]
    puts $out "chain $bit partition $bank chain $index between 2 stage registers"
    puts $out "  [$in_stage getName]"
    puts $out "  $bank/scan_in\[$index\] to $bank/scan_out\[$index\]"
    puts $out "  [$out_stage getName]"
  }
  close $out
}
