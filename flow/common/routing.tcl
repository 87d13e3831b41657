# =============================================================================
# routing.tcl : router violations, antennas and parasitics
# =============================================================================

# Markers in a report of the detailed router, one "violation type" entry
# each. A report with text but no entry is taken as unreadable.
proc route_violations {file} {
  if {![file exists $file]} {
    error "routing: no violation report $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "routing: $file holds no violation entry that can be read"
  }
  return $count
}

proc check_route_report {file} {
  set count [route_violations $file]
  if {$count} {
    error "routing: $count violations left, listed in $file"
  }
  puts "routing: no violations in $file"
}

# Runs the router's checker on the routes as they stand, fill included.
proc check_routes {file} {
  file delete -force $file
  drt::check_drc -output_file $file
  check_route_report $file
}

proc check_antennas_clean {} {
  set count [check_antennas]
  if {$count} {
    error "routing: $count antenna violations"
  }
}

# Extracts the routed wires and hands them to the timer through a SPEF
# file, which also serves later sessions.
proc extract_to_timer {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
