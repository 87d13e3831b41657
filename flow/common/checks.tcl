# =============================================================================
# checks.tcl : checks that stop the flow
# =============================================================================

# ---- Constraints ------------------------------------------------------------

set strict_getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# A getter that fails on any pattern that matches nothing, unless -quiet is
# given. The timer only warns there, and the constraint is then dropped.
proc strict_get {command args} {
  set options  {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options && "-of_objects" ni $options} {
    foreach pattern $patterns {
      if {[llength [flow_loose_$command {*}$options -quiet $pattern]] == 0} {
        error "constraint matches nothing: $command $pattern"
      }
    }
  }
  return [flow_loose_$command {*}$args]
}

proc read_constraints {files} {
  global strict_getters
  foreach command $strict_getters {
    rename ::$command ::flow_loose_$command
    interp alias {} ::$command {} strict_get $command
  }
  set failed [catch {
    foreach file $files { read_sdc $file }
  } message]
  foreach command $strict_getters {
    interp alias {} ::$command {}
    rename ::flow_loose_$command ::$command
  }
  if {$failed} {
    error "constraints: $message"
  }
}

proc check_constraints {} {
  sta::with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  if {[string match *Warning* $found]} {
    puts $found
    error "constraints: check_setup found gaps"
  }
  puts "constraints: every endpoint constrained, every register clocked"
}

# ---- Supplies ---------------------------------------------------------------

proc check_supplies {floorplan} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin connected, grid joined"
}

# ---- Macros -----------------------------------------------------------------

proc check_macros {orientations} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name is placed [$inst getOrient], not one of $orientations"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}
