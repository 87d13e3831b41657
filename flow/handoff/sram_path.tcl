# =============================================================================
# sram_path.tcl : SRAM clock to output against the grade's derate
# =============================================================================

# The timer prints no derate column, so the SRAM's clock to output is timed
# once more with every derate lifted, and the ratio is held to the grade's
# factor. Sourced by views.tcl, and leaves the session without derates.

# ---- SRAM -------------------------------------------------------------------

set rams [get_cells -hierarchical -filter "ref_name == $grade_sram_cell" *]
if {[llength $rams] != 1} {
  error "views: expected one $grade_sram_cell in $design, found [llength $rams]"
}
set sram_clock [get_pins [get_full_name $rams]/clk]

proc sram_arc {clock_pin side} {
  global grade_sram_cell
  set text [path_report -from $clock_pin -path_delay $side -format full_clock_expanded -digits 3]
  if {![regexp -line "^\\s*(\[0-9.\]+)\\s+\[0-9.\]+\\s+\[v^\]\\s+\\S+/rd_out\\S*\\s+\\($grade_sram_cell\\)" $text -> delay]} {
    error "views: no SRAM output in the $side path from [get_full_name $clock_pin]"
  }
  list $delay $text
}

# ---- Derated and plain ------------------------------------------------------

lassign [sram_arc $sram_clock max] late_derated late_text
lassign [sram_arc $sram_clock min] early_derated early_text

set grade_age [expr {[string match *_aged $view_mode] ? "aged" : "fresh"}]
lassign [dict get $grade_derate($grade_age,$view_corner) sram] late_factor early_factor

unset_timing_derate
lassign [sram_arc $sram_clock max] late_plain
lassign [sram_arc $sram_clock min] early_plain

# ---- Report -----------------------------------------------------------------

set rows [list [format "%-6s %12s %12s %10s %10s" side "derated ps" "plain ps" factor grade]]
set missed {}
foreach {side derated plain factor} [list late $late_derated $late_plain $late_factor \
                                         early $early_derated $early_plain $early_factor] {
  set measured [expr {$derated / $plain}]
  lappend rows [format "%-6s %12.3f %12.3f %10.4f %10.3f" $side $derated $plain $measured $factor]
  if {abs($measured - $factor) > 0.001} {
    lappend missed [format "%s factor %.4f against %s" $side $measured $factor]
  }
}

set stream [open $out_dir/reports/${view_name}_sram.txt w]
puts $stream "$design in mode $view_mode at corner $view_corner, SRAM [get_full_name $rams] clock to output"
puts $stream ""
puts $stream [join $rows "\n"]
puts $stream ""
puts $stream "---- Late path from the SRAM, derated"
puts $stream $late_text
puts $stream "---- Early path from the SRAM, derated"
puts $stream $early_text
close $stream
puts "views: SRAM [join [lrange $rows 1 end] {; }]"

if {[llength $missed]} {
  error "views: SRAM derate [join $missed {, }]"
}
