# =============================================================================
# test_floorplan_targets.tcl : target check run on deliberately broken layouts
# =============================================================================

lassign $argv design def threads
if {$design eq "" || ![file exists $def]} {
  puts stderr "usage: tclsh flow/checks/test_floorplan_targets.tcl DESIGN DEF \[THREADS\]"
  exit 2
}
if {$threads eq ""} { set threads 4 }

set checks_dir [file dirname [file normalize [info script]]]
set cases_dir  [file normalize $checks_dir/../../tests/cases]
set work_dir   [file dirname [file normalize $def]]/broken
file mkdir $work_dir

proc run_check {def} {
  global design threads checks_dir
  set status [catch {
    exec env DESIGN=$design DEF=$def STAGE=placed \
      openroad -exit -no_splash -threads $threads $checks_dir/floorplan_targets.tcl 2>@1
  } output]
  list [expr {$status ? 1 : 0}] $output
}

# ---- Unchanged layout -------------------------------------------------------

set failures 0
lassign [run_check $def] failed output
if {$failed || ![regexp {FLOORPLAN TARGETS (PASS|OPEN)} $output]} {
  puts "FAIL  unchanged layout: the check does not pass"
  puts $output
  incr failures
} else {
  puts "pass  unchanged layout passes"
}

# ---- Broken layouts ---------------------------------------------------------

# Each case is a sed script whose comment names the check item that must fail.
set cases [lsort [glob -nocomplain $cases_dir/${design}_*.sed]]
if {![llength $cases]} {
  puts "FAIL  no cases for $design in $cases_dir"
  exit 1
}
foreach case $cases {
  set name [file rootname [file tail $case]]
  set handle [open $case]
  set expected [lindex [regexp -inline -line {^# expect: (\S+)} [read $handle]] 1]
  close $handle
  if {$expected eq ""} {
    puts "FAIL  $name names no expected item"
    incr failures
    continue
  }

  set broken $work_dir/$name.def
  exec sed -f $case $def > $broken
  if {![catch {exec cmp -s $def $broken}]} {
    puts "FAIL  $name changes nothing in the layout"
    incr failures
    continue
  }
  lassign [run_check $broken] failed output
  set items [lmap {line item} [regexp -all -inline -line {^(\S+)\s+FAIL\s} $output] { set item }]
  if {$failed && $expected in $items} {
    set others [lsearch -all -inline -not -exact $items $expected]
    puts "pass  $name fails on $expected[expr {[llength $others] ? ", also on [join $others {, }]" : ""}]"
  } else {
    puts "FAIL  $name: expected $expected to fail"
    puts $output
    incr failures
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK TEST FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK TEST PASS: [llength $cases] broken layouts caught"
