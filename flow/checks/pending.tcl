# =============================================================================
# pending.tcl : misses of the project's own checks listed in signoff/pending
# =============================================================================

# The figure that signoff/pending lists for a key, or an empty string. A
# listed miss is accepted up to that figure and no further, so that a worse
# layout still fails.
set pending_file [file normalize [file join [file dirname [info script]] ../../signoff/pending]]

proc listed_figure {key} {
  global pending_file
  set path $pending_file
  if {![file exists $path]} {
    return ""
  }
  set handle [open $path]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    if {[lindex $row 0] ne $key} continue
    if {![regexp {^\S+\s+([0-9.]+) ?%} $row -> figure]} {
      error "pending: the row for $key gives no figure in per cent"
    }
    return $figure
  }
  return ""
}
