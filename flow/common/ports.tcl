# =============================================================================
# ports.tcl : port buffers and held port trees in repairs
# =============================================================================

# The buffer that each signal port has of its own, the given ports left
# out: the one load of an input's net, or the driver of an output's net.
proc port_buffers {skip} {
  global kit_repeater_patterns
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      set iterms [lmap iterm $iterms { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    } else {
      set iterms [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    }
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    foreach pattern $kit_repeater_patterns {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Marks every port buffer dont_touch, since sign-off asks for a buffer at
# each port that switches and repairs may take out buffers.
proc keep_port_buffers {skip} {
  set buffers [port_buffers $skip]
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
  puts "ports: [llength $buffers] port buffers kept"
  return [llength $buffers]
}

# ---- Trees under constant ports ---------------------------------------------

# Case analysis holds such a port in every mode, so repairs pass over its
# buffer tree, and the tree was built dont_touch for that reason. Its slew
# is repaired here with the case analysis lifted, and the tree, new buffers
# included, is kept again. The constraints must be read again afterwards.
proc repair_held_tree {port modes slew_margin} {
  foreach net [concat {*}[dict values [tree_nets $port]]] {
    port_tree_keep $net 0
  }
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $slew_margin

  set nets [concat {*}[dict values [tree_nets $port]]]
  foreach net $nets {
    port_tree_keep $net 1
  }
  puts "ports: $port tree repaired, [llength $nets] nets kept"
}

# Sets dont_touch on a net of the tree and its driver, the port's net apart.
proc port_tree_keep {net keep} {
  if {[llength [$net getBTerms]]} return
  $net setDoNotTouch $keep
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch $keep
    }
  }
}
