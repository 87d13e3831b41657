# =============================================================================
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# =============================================================================

set timing_dir  [file dirname [file normalize [info script]]]
set project_dir [file normalize $timing_dir/../..]
source $project_dir/flow/common/kit.tcl
source $project_dir/flow/common/scenes.tcl
source $project_dir/flow/common/checks.tcl

# ---- Run --------------------------------------------------------------------

set mode   [setting FLAT_MODE func_aged]
set corner [setting FLAT_CORNER FF]
set run    ${mode}_$corner

set top_flow     [setting FLAT_TOP_FLOW $project_dir/build/flow/fse_top]
set bank_flow    [setting FLAT_BANK_FLOW $project_dir/build/flow/fse_bank]
set top_netlist  [setting FLAT_TOP_NETLIST $top_flow/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF $top_flow/6_final.spef]
set bank_netlist [setting FLAT_BANK_NETLIST $bank_flow/6_final.v]
set bank_spef    [setting FLAT_BANK_SPEF $bank_flow/6_final.spef]
set sdc_files    [setting FLAT_SDC $project_dir/constraints/fse_top.sdc]
set grade_file   [setting GRADE_FILE $project_dir/build/constraints/grade_values.tcl]
set reports_dir  [setting FLAT_REPORTS $project_dir/build/flat_timing/$run]

set top_module  fse_top
set bank_module fse_bank
set flavours    {R L SL}
set macros      {fakeram7_64x256}

file mkdir $reports_dir

# ---- Inputs -----------------------------------------------------------------

set missing {}
foreach file [concat $top_netlist $top_spef $bank_netlist $bank_spef $sdc_files $grade_file] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "files: missing [join $missing {, }]"
}

# =============================================================================
# Design
# =============================================================================

foreach file [kit_liberty_files $corner $flavours $macros] {
  read_liberty $file
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $top_module

# ---- Link -------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty and link as empty boxes. Any
# other cell without a timing model stops the run, a partition among them.
proc physical_only {master} {
  foreach pattern [concat $::kit_fill_patterns $::kit_tap_pattern] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set unlinked {}
set leaf_cells {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  if {[$inst liberty_cell] ne "NULL"} {
    lappend leaf_cells $inst
    continue
  }
  set master [[$inst cell] name]
  if {![physical_only $master]} {
    lappend unlinked "[get_full_name $inst] ($master)"
  }
}
$leaves finish
if {[llength $unlinked]} {
  error "link: [llength $unlinked] instances without a timing model, such as [join [lrange $unlinked 0 4] {, }]"
}

set banks [lsort -dictionary [lmap inst [get_cells -quiet -filter "ref_name == $bank_module" *] {
  get_full_name $inst
}]]
if {![llength $banks]} {
  error "link: no instance of $bank_module in $top_module"
}
puts "link: [llength $leaf_cells] timed cells, partitions [join $banks {, }]"

# Timed cells by region, the top or one partition
set region_cells [dict create top {}]
foreach bank $banks {
  dict set region_cells $bank {}
}
foreach inst $leaf_cells {
  set region [lindex [split [get_full_name $inst] /] 0]
  if {![dict exists $region_cells $region]} {
    set region top
  }
  dict lappend region_cells $region $inst
}

# =============================================================================
# Parasitics
# =============================================================================

# Both levels were extracted once from their final layouts. The kit's
# extraction rules hold a single RC corner, so every timing corner reads the
# same files. A copy of the partition can be given its own file in
# FLAT_SPEF_<instance>.
#
# Coupling capacitance counts once, as if grounded. To bound crosstalk,
# FLAT_COUPLING scales it: up to 2 for neighbours that switch against the
# victim (setup), down to 0 for neighbours that switch with it (hold).
set coupling [setting FLAT_COUPLING 1.0]
read_spef -coupling_reduction_factor $coupling $top_spef
foreach bank $banks {
  set file [setting FLAT_SPEF_$bank $bank_spef]
  if {![file isfile $file]} {
    error "files: missing $file"
  }
  read_spef -coupling_reduction_factor $coupling -path $bank $file
}

# A driver that is left open, or whose net has no load, has no wire, so the
# extraction writes no net for it. Only nets with a load count.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    continue
  }
  set region [lindex [split $name /] 0]
  if {$region ni $banks} {
    set region top
  }
  dict lappend unannotated $region $name
}
if {[dict size $unannotated]} {
  set parts [lmap {region names} $unannotated {
    format "%d in %s (%s)" [llength $names] $region [join [lrange $names 0 2] {, }]
  }]
  error "parasitics: drivers without parasitics, [join $parts {; }]"
}
puts "parasitics: every loaded net annotated in the top and [llength $banks] partitions"

# =============================================================================
# Constraints
# =============================================================================

# The top's constraints, read as the flow's scenes read them behind a
# clock tree. The port budgets then count from the mean clock arrival of
# every register, the partitions' included, which the views do not see.
set ::clock_tree_built 1
define_scenes [list $corner $mode $corner] $flavours $macros $sdc_files
if {![llength [all_clocks]]} {
  error "constraints: no clock in [join $sdc_files {, }]"
}
check_constraints

# =============================================================================
# Timing
# =============================================================================

# ---- Slack of a group -------------------------------------------------------

# Worst slack of the selected paths and the worst slack of each endpoint
# that misses, as {worst start end missed}.
proc path_slack {side options} {
  set worst ""
  set start ""
  set end   ""
  foreach path_end [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path_end startpoint]]
      set end   [get_full_name [get_property $path_end endpoint]]
    }
  }
  set missed [dict create]
  foreach path_end [find_timing_paths -path_delay $side {*}$options -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack < 0.0} {
      dict set missed [get_full_name [get_property $path_end endpoint]] $slack
    }
  }
  list $worst $start $end $missed
}

# Joins path groups, keeping the worst slack of each endpoint
proc join_slacks {groups} {
  set worst ""
  set start ""
  set end   ""
  set missed [dict create]
  foreach group $groups {
    lassign $group group_worst - - group_missed
    if {$group_worst ne "" && ($worst eq "" || $group_worst < $worst)} {
      lassign $group worst start end
    }
    dict for {endpoint slack} $group_missed {
      if {![dict exists $missed $endpoint] || $slack < [dict get $missed $endpoint]} {
        dict set missed $endpoint $slack
      }
    }
  }
  list $worst $start $end $missed
}

proc total_slack {missed} {
  tcl::mathop::+ 0.0 {*}[dict values $missed]
}

# ---- Split ------------------------------------------------------------------

# A path lies inside a partition when it starts and ends in the same one,
# and between the levels when it passes a partition pin.
set boundary_in  [get_pins -filter "direction == input"  [lmap bank $banks { string cat $bank /* }]]
set boundary_out [get_pins -filter "direction == output" [lmap bank $banks { string cat $bank /* }]]
set top_cells    [dict get $region_cells top]

# Every bus has a register on both sides of the boundary (the
# specification, section 4.9). A path that passes partition pins twice
# would also be counted inside a partition or in the top, so it stops the run.
foreach {first second} [list $boundary_out $boundary_in $boundary_in $boundary_out] {
  set twice [find_timing_paths -path_delay min_max -through $first -through $second -group_path_count 1]
  if {[llength $twice]} {
    set path_end [lindex $twice 0]
    error "split: a path passes partition pins twice, [get_full_name [get_property $path_end startpoint]]\
      -> [get_full_name [get_property $path_end endpoint]]"
  }
}

set groups {inside into out_of between top}
foreach side {max min} {
  set inside {}
  foreach bank $banks {
    set cells [dict get $region_cells $bank]
    lappend inside [path_slack $side [list -from $cells -to $cells]]
  }
  dict set slacks $side inside  [join_slacks $inside]
  dict set slacks $side into    [path_slack $side [list -through $boundary_in]]
  dict set slacks $side out_of  [path_slack $side [list -through $boundary_out]]
  dict set slacks $side between [join_slacks [list [dict get $slacks $side into] [dict get $slacks $side out_of]]]
  dict set slacks $side top     [path_slack $side [list \
    -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]]
}

# ---- Whole design -----------------------------------------------------------

set setup_wns [scene_slack $corner max]
set setup_tns [scene_tns $corner max]
set hold_wns  [scene_slack $corner min]
set hold_tns  [scene_tns $corner min]

# The split must find the design's worst path in one of its groups.
foreach {side whole} [list max $setup_wns min $hold_wns] {
  set least [tcl::mathfunc::min {*}[lmap group {inside between top} {
    set worst [lindex [dict get $slacks $side $group] 0]
    expr {$worst eq "" ? 1e9 : $worst}
  }]]
  if {abs($least - $whole) > 0.05} {
    error [format "split: the worst %s slack is %.2f ps, the groups' worst %.2f ps" \
      [dict get {max setup min hold} $side] $whole $least]
  }
}

# ---- Clock transition -------------------------------------------------------

# The grade limits the transition on every pin of both levels' clock trees
# at every corner. Sign-off reads only the registers' clock pins, at TT.
source $grade_file
set clock_limit $grade_clock_transition
set clock_worst [dict create]
set clock_over  {}
set clock_count 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    incr clock_count
    set name   [get_full_name $pin]
    set slew   [get_property $pin slew_max]
    set region [lindex [split $name /] 0]
    if {$region ni $banks} {
      set region top
    }
    if {![dict exists $clock_worst $region] || $slew > [lindex [dict get $clock_worst $region] 0]} {
      dict set clock_worst $region [list $slew $name]
    }
    if {$slew > $clock_limit} {
      lappend clock_over [list $slew $name]
    }
  }
}
if {!$clock_count || ![dict exists $clock_worst top]} {
  error "clock transition: no pin of the clock network found"
}
set clock_banks [lsort -real -decreasing -index 0 [lmap bank $banks {
  expr {[dict exists $clock_worst $bank] ? [dict get $clock_worst $bank] : [continue]}
}]]
if {![llength $clock_banks]} {
  error "clock transition: no clock pin in the partitions"
}
set clock_over [lsort -real -decreasing -index 0 $clock_over]

# =============================================================================
# Reports
# =============================================================================

proc slack_text {value} {
  if {$value eq ""} {
    return -
  }
  format %+.1f $value
}

set labels {
  inside  "inside a partition"
  into    "into a partition"
  out_of  "out of a partition"
  between "between the levels"
  top     "top only"
}

set rows [list "Flat timing, $mode at $corner, [llength $banks] partitions, coupling counted $coupling times" ""]
lappend rows [format "%-22s %10s %12s %10s %12s" paths "setup ps" "setup TNS" "hold ps" "hold TNS"]
lappend rows [format "%-22s %10s %12.1f %10s %12.1f" all \
  [slack_text $setup_wns] $setup_tns [slack_text $hold_wns] $hold_tns]
foreach group $groups {
  lassign [dict get $slacks max $group] setup_worst - - setup_missed
  lassign [dict get $slacks min $group] hold_worst  - - hold_missed
  lappend rows [format "%-22s %10s %12.1f %10s %12.1f" [dict get $labels $group] \
    [slack_text $setup_worst] [total_slack $setup_missed] [slack_text $hold_worst] [total_slack $hold_missed]]
}
lappend rows ""
lappend rows "Worst path of each group"
foreach side {max min} {
  foreach group $groups {
    lassign [dict get $slacks $side $group] worst start end
    if {$worst eq ""} continue
    lappend rows [format "%-5s %-20s %8s  %s -> %s" [dict get {max setup min hold} $side] \
      [dict get $labels $group] [slack_text $worst] $start $end]
  }
}
lappend rows ""
lappend rows [format "Clock transition, limit %.0f ps, %d pins of the clock network" $clock_limit $clock_count]
lassign [dict get $clock_worst top] slew name
lappend rows [format "%-22s %10.1f  %s" "top" $slew $name]
lassign [lindex $clock_banks 0] slew name
lappend rows [format "%-22s %10.1f  %s" "partitions" $slew $name]
set stream [open $reports_dir/summary.txt w]
puts $stream [join $rows \n]
close $stream
puts [join $rows \n]

# ---- Paths ------------------------------------------------------------------

set fields {slew cap fanout}
sta::with_output_to_variable paths {
  puts "Worst setup path"
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1
  puts "Worst hold path"
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields $fields -digits 1
  puts "Worst hold paths into the partitions"
  report_checks -path_delay min -through $boundary_in -group_path_count 5 -format full_clock_expanded \
    -fields $fields -digits 1
  puts "Worst hold paths out of the partitions"
  report_checks -path_delay min -through $boundary_out -group_path_count 5 -format full_clock_expanded \
    -fields $fields -digits 1
}
set stream [open $reports_dir/paths.txt w]
puts $stream $paths
close $stream

# ---- Verdict ----------------------------------------------------------------

lassign [dict get $slacks min into]   into_worst
lassign [dict get $slacks min out_of] out_worst
lassign [dict get $slacks min inside] inside_worst
lassign [dict get $slacks min top]    top_worst
set scene_text "$mode $corner"
if {$coupling != 1.0} {
  append scene_text ", coupling $coupling"
}
puts [format "flat %s: setup %s ps TNS %.1f, hold %s ps TNS %.1f; hold inside %s, into %s, out of %s, top %s ps" \
  $scene_text [slack_text $setup_wns] $setup_tns [slack_text $hold_wns] $hold_tns \
  [slack_text $inside_worst] [slack_text $into_worst] [slack_text $out_worst] [slack_text $top_worst]]

lassign [dict get $clock_worst top] top_slew top_slew_pin
lassign [lindex $clock_banks 0] bank_slew bank_slew_pin
puts [format "clock transition %s: top %.1f ps, partitions %.1f ps at %s; %d of %d pins over %.0f ps" \
  $scene_text $top_slew $bank_slew $bank_slew_pin [llength $clock_over] $clock_count $clock_limit]

set missed {}
if {$setup_wns < 0.0} {
  lappend missed [format "setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0.0} {
  lappend missed [format "hold %.1f ps" $hold_wns]
}
if {[llength $clock_over]} {
  lassign [lindex $clock_over 0] slew name
  lappend missed [format "clock transition %.1f ps at %s" $slew $name]
}
if {[llength $missed]} {
  error "timing: $run misses [join $missed {, }], see $reports_dir/paths.txt"
}
puts "timing: $run met flat, reports in $reports_dir"
