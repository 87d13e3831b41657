# =============================================================================
# test_handoff.tcl : hand-off report run on broken layouts and models
# =============================================================================

set checks_dir  [file dirname [file normalize [info script]]]
set project_dir [file normalize $checks_dir/../..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set handoff_dir [file normalize [setting HANDOFF_DIR $project_dir/build/handoff]]
set layouts [dict create \
  fse_bank [file normalize [setting HANDOFF_BANK_DEF $project_dir/build/flow/fse_bank/final.def]] \
  fse_top  [file normalize [setting HANDOFF_TOP_DEF $project_dir/build/flow/fse_top/final.def]]]
set view_dirs [dict create \
  fse_bank [file normalize [setting HANDOFF_BANK_VIEWS $handoff_dir/fse_bank/lib]] \
  fse_top  [file normalize [setting HANDOFF_TOP_VIEWS $handoff_dir/fse_top/lib]]]
set cases_dir [file normalize [setting HANDOFF_CASES $project_dir/tests/cases]]
set work_dir  $handoff_dir/cases
file mkdir $work_dir

# Figures read from the timing models rather than the layout
set view_figures {clock_to_out}

# Runs the report with one level's layout or models replaced, and gives its
# exit status, output and the verdict of each figure as LEVEL/FIGURE.
proc run_report {name level kind path} {
  global layouts view_dirs checks_dir work_dir
  set inputs [dict create \
    HANDOFF_BANK_DEF [dict get $layouts fse_bank] HANDOFF_TOP_DEF [dict get $layouts fse_top] \
    HANDOFF_BANK_VIEWS [dict get $view_dirs fse_bank] HANDOFF_TOP_VIEWS [dict get $view_dirs fse_top]]
  if {$level ne "none"} {
    dict set inputs [dict get {fse_bank HANDOFF_BANK_ fse_top HANDOFF_TOP_} $level][string toupper $kind] $path
  }
  set settings [lmap {key value} $inputs { string cat $key = $value }]
  set status [catch {
    exec env {*}$settings HANDOFF_REPORT=$work_dir/$name.txt \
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
lassign [run_report unchanged none "" ""] status output reference
if {[dict size $reference] == 0 || $status != ("FAIL" in [dict values $reference])} {
  puts "FAIL  unchanged layouts: no complete report"
  puts $output
  exit 1
}
dict for {item outcome} $reference {
  puts [format "note  unchanged %-26s %s" $item $outcome]
}

# ---- Missing layout and models ----------------------------------------------

# A missing layout must fail every layout figure of its level, and missing
# models the model figures, while all other figures keep their verdicts.
proc view_figure {item} {
  global view_figures
  expr {[lindex [split $item /] 1] in $view_figures}
}

file delete $work_dir/missing.def
file delete -force $work_dir/missing_views
file mkdir $work_dir/missing_views
foreach {input kind path} [list layout def $work_dir/missing.def models views $work_dir/missing_views] {
  set targets [lmap item [lsearch -all -inline [dict keys $reference] fse_bank/*] {
    expr {[view_figure $item] == ($kind eq "views") ? $item : [continue]}
  }]
  lassign [run_report missing_$kind fse_bank $kind $path] status output verdicts
  set wrong  [lmap item [changed $verdicts $reference] { expr {$item in $targets ? [continue] : $item} }]
  set missed [not_failed $verdicts $targets]
  if {$status && [llength $targets] && ![llength $wrong] && ![llength $missed]} {
    puts "pass  missing $input fails on [join $targets {, }] alone"
  } else {
    puts "FAIL  missing $input: [join [concat $missed $wrong] {, }] judged wrongly"
    puts $output
    incr failures
  }
}

# ---- Broken layouts and models -----------------------------------------------

# Each case is a sed script named for the level that it breaks, whose comment
# names the figures that must fail. Every other figure must keep its verdict.
# A case that names a model (# view: TARGET from SOURCE) is run on the
# level's source model, and its output stands in for the target model in a
# copy of the level's model folder. Any other case is run on the layout. The
# figures named are taken among the model figures or the layout figures to
# match.
set cases [lsort [glob -nocomplain $cases_dir/handoff_*.sed]]
if {![llength $cases]} {
  puts "FAIL  no cases in $cases_dir"
  exit 1
}
set covered {}
foreach case $cases {
  set name [file rootname [file tail $case]]
  set handle [open $case]
  set text [read $handle]
  close $handle
  set expected [lindex [regexp -inline -line {^# expect: (\S+)} $text] 1]
  set view [lrange [regexp -inline -line {^# view: (\S+) from (\S+)$} $text] 1 2]
  if {![regexp {^handoff_(fse_bank|fse_top)_} $name -> level] || $expected eq ""} {
    puts "FAIL  $name names no level or no expected figure"
    incr failures
    continue
  }
  set targets [lmap item [lsearch -all -inline [dict keys $reference] $expected] {
    expr {[view_figure $item] == ([llength $view] > 0) ? $item : [continue]}
  }]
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

  if {[llength $view]} {
    lassign $view target source_name
    set folder [dict get $view_dirs $level]
    set source $folder/$source_name.lib
    set original $folder/$target.lib
    if {![file isfile $source] || ![file isfile $original]} {
      puts "FAIL  $name: no model $source_name or $target in $folder"
      incr failures
      continue
    }
    set kind views
    set path $work_dir/$name
    file delete -force $path
    file mkdir $path
    foreach model [glob $folder/*.lib] {
      if {[file tail $model] ne "$target.lib"} {
        file link -symbolic $path/[file tail $model] $model
      }
    }
    set broken $path/$target.lib
    set what "model $target"
  } else {
    set kind def
    set source [dict get $layouts $level]
    set original $source
    set broken $work_dir/$name.def
    set path $broken
    set what layout
  }
  exec sed -f $case $source > $broken
  if {![catch {exec cmp -s $original $broken}]} {
    puts "FAIL  $name changes nothing in the $what"
    incr failures
    continue
  }
  lassign [run_report $name $level $kind $path] status output verdicts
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
puts "HAND-OFF TEST PASS: [llength $cases] broken layouts and models, a missing layout and missing models caught"
