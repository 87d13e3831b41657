# =============================================================================
# test_handoff.tcl : hand-off report run on deliberately broken layouts
# =============================================================================

set checks_dir  [file dirname [file normalize [info script]]]
set project_dir [file normalize $checks_dir/../..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layouts [dict create \
  fse_bank [file normalize [setting HANDOFF_BANK_DEF $project_dir/build/flow/fse_bank/final.def]] \
  fse_top  [file normalize [setting HANDOFF_TOP_DEF $project_dir/build/flow/fse_top/final.def]]]
set cases_dir [file normalize [setting HANDOFF_CASES $project_dir/tests/cases]]
set work_dir  [file normalize [setting HANDOFF_DIR $project_dir/build/handoff]]/cases
file mkdir $work_dir

# Runs the report with one level's layout replaced, and gives its exit
# status, output and the verdict of each figure as LEVEL/FIGURE.
proc run_report {name level def} {
  global layouts checks_dir work_dir
  set bank [expr {$level eq "fse_bank" ? $def : [dict get $layouts fse_bank]}]
  set top  [expr {$level eq "fse_top" ? $def : [dict get $layouts fse_top]}]
  set status [catch {
    exec env HANDOFF_BANK_DEF=$bank HANDOFF_TOP_DEF=$top HANDOFF_REPORT=$work_dir/$name.txt \
      openroad -exit -no_init -no_splash -threads 1 $checks_dir/handoff.tcl 2>@1
  } output]
  set verdicts {}
  foreach {line item outcome} [regexp -all -inline -line {^(fse_\w+\s+\w+)\s.*\s(pass|FAIL|listed)$} $output] {
    dict set verdicts [regsub {\s+} $item /] $outcome
  }
  if {![regexp -line {^HAND-OFF (PASS|FAIL|OPEN)} $output]} {
    set verdicts {}
  }
  list [expr {$status ? 1 : 0}] $output $verdicts
}

proc verdict {verdicts item} {
  expr {[dict exists $verdicts $item] ? [dict get $verdicts $item] : "none"}
}

# Items whose verdict differs from the unchanged layout's
proc changed {verdicts reference} {
  lmap item [dict keys $reference] {
    expr {[verdict $verdicts $item] eq [dict get $reference $item] ? [continue] : $item}
  }
}

# Items of a list that did not fail
proc not_failed {verdicts items} {
  lmap item $items { expr {[verdict $verdicts $item] eq "FAIL" ? [continue] : $item} }
}

set failures 0

# ---- Unchanged layouts ------------------------------------------------------

# A miss on the unchanged layouts is the design's, and is left to the report
# itself. The cases are judged against these verdicts.
lassign [run_report unchanged none ""] status output reference
if {[dict size $reference] == 0 || $status != ("FAIL" in [dict values $reference])} {
  puts "FAIL  unchanged layouts: no complete report"
  puts $output
  exit 1
}
dict for {item outcome} $reference {
  puts [format "note  unchanged %-26s %s" $item $outcome]
}

# ---- Missing layout ---------------------------------------------------------

file delete $work_dir/missing.def
lassign [run_report missing fse_bank $work_dir/missing.def] status output verdicts
set wrong [lmap item [changed $verdicts $reference] {
  expr {[string match fse_bank/* $item] ? [continue] : $item}
}]
set missed [not_failed $verdicts [lsearch -all -inline [dict keys $reference] fse_bank/*]]
if {$status && ![llength $wrong] && ![llength $missed]} {
  puts "pass  missing layout fails on every fse_bank figure"
} else {
  puts "FAIL  missing layout: [join [concat $missed $wrong] {, }] judged wrongly"
  puts $output
  incr failures
}

# ---- Broken layouts ---------------------------------------------------------

# Each case is a sed script named for the level that it breaks, whose comment
# names the figures that must fail. Every other figure must keep its verdict.
set cases [lsort [glob -nocomplain $cases_dir/handoff_*.sed]]
if {![llength $cases]} {
  puts "FAIL  no cases in $cases_dir"
  exit 1
}
set covered {}
foreach case $cases {
  set name [file rootname [file tail $case]]
  set handle [open $case]
  set expected [lindex [regexp -inline -line {^# expect: (\S+)} [read $handle]] 1]
  close $handle
  if {![regexp {^handoff_(fse_bank|fse_top)_} $name -> level] || $expected eq ""} {
    puts "FAIL  $name names no level or no expected figure"
    incr failures
    continue
  }
  set targets [lsearch -all -inline [dict keys $reference] $expected]
  set shown [lmap item $targets { expr {[dict get $reference $item] in {pass listed} ? $item : [continue]} }]
  if {![llength $targets]} {
    puts "FAIL  $name: $expected matches no figure of the report"
    incr failures
    continue
  }
  lappend covered {*}$targets
  if {![llength $shown]} {
    puts "FAIL  $name: the unchanged layout already misses $expected, so the case cannot show it"
    incr failures
    continue
  }

  set source [dict get $layouts $level]
  set broken $work_dir/$name.def
  exec sed -f $case $source > $broken
  if {![catch {exec cmp -s $source $broken}]} {
    puts "FAIL  $name changes nothing in the layout"
    incr failures
    continue
  }
  lassign [run_report $name $level $broken] status output verdicts
  set missed [not_failed $verdicts $targets]
  set others [lmap item [changed $verdicts $reference] { expr {$item in $targets ? [continue] : $item} }]
  if {$status && [dict size $verdicts] && ![llength $missed] && ![llength $others]} {
    puts "pass  $name fails on $expected alone"
  } else {
    set faults {}
    if {[llength $missed]} { lappend faults "[join $missed {, }] did not fail" }
    if {[llength $others]} { lappend faults "[join $others {, }] changed too" }
    if {!$status} { lappend faults "the report passed" }
    puts "FAIL  $name: [join $faults {, }]"
    puts $output
    incr failures
  }
}

# ---- Coverage ---------------------------------------------------------------

foreach item [dict keys $reference] {
  if {$item ni $covered} {
    puts "FAIL  no case breaks $item"
    incr failures
  }
}

if {$failures} {
  puts "HAND-OFF TEST FAIL: $failures"
  exit 1
}
puts "HAND-OFF TEST PASS: [llength $cases] broken layouts and a missing one caught"
