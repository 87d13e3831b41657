# =============================================================================
# scan.tcl : fse_top chain order and partition chain retiming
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
proc scan_order_loops {count column_width} {
  set block  [ord::get_db_block]
  set column [$block micronsToDbu $column_width]
  set flops  {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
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

# Puts a flop beside a partition chain's port, clocked with the partition, so
# that the chain crosses the spine in a whole cycle and the port sees only
# the flop. D and SI take the same net, so that the flop is a pipeline stage
# in every mode. An inverter after QN keeps the chain's polarity.
proc scan_retime_port {port bank_prefix per_bank enable_port flop inverter inset} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set pin   [scan_partition_pin $port $bank_prefix $per_bank]
  set port_net [$pin getNet]
  set clock [[[$pin getInst] findITerm clk] getNet]
  if {$clock eq "NULL"} {
    error "scan: [[$pin getInst] getName] has no clock"
  }

  set name     [string map {[ _ ] {}} $port]_retime
  set cell     [odb::dbInst_create $block [$db findMaster $flop] $name]
  set inverted [odb::dbInst_create $block [$db findMaster $inverter] ${name}_inverter]
  set between  [odb::dbNet_create $block ${name}_qn]
  $pin disconnect
  if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
    set input  $port_net
    set output [odb::dbNet_create $block ${name}_q]
    $pin connect $output
  } else {
    set input  [odb::dbNet_create $block ${name}_d]
    set output $port_net
    $pin connect $input
  }
  [$cell findITerm D] connect $input
  [$cell findITerm SI] connect $input
  [$cell findITerm SE] connect [scan_port_net $enable_port]
  [$cell findITerm CLK] connect $clock
  [$cell findITerm QN] connect $between
  [$inverted findITerm A] connect $between
  [$inverted findITerm Y] connect $output

  scan_beside_port $port [list $cell $inverted] $inset
  return $cell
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

# Global placement draws a retiming flop toward its partition along its long
# wire, so it is put back beside its port after each placement. Its repairs
# may have merged the flop's inverter into the repeaters behind it.
proc scan_retimed_to_ports {ports retimed inset} {
  set block [ord::get_db_block]
  foreach port $ports cell $retimed {
    set cells [list $cell]
    set inverted [$block findInst "[$cell getName]_inverter"]
    if {$inverted ne "NULL"} {
      lappend cells $inverted
    }
    scan_beside_port $port $cells $inset
  }
}

proc scan_write_partition_chains {bits bank_prefix per_bank file} {
  set out [open $file a]
  foreach bit $bits {
    set bank  $bank_prefix[expr {$bit / $per_bank}]
    set index [expr {$bit % $per_bank}]
    puts $out "chain $bit partition $bank chain $index between 2 retiming flops"
    puts $out "  scan_in_${bit}_retime"
    puts $out "  $bank/scan_in\[$index\] to $bank/scan_out\[$index\]"
    puts $out "  scan_out_${bit}_retime"
  }
  close $out
}
