# =============================================================================
# views.tcl : hand-off timing model and abstract of one scene
# =============================================================================

source [file dirname [file normalize [info script]]]/scene.tcl
source $handoff_dir/model_arcs.tcl

# =============================================================================
# Timing model
# =============================================================================

# The constraints are read without any driving cell, since the timing model
# would count a port's driver into every arc from that port.
set ::env(TIMING_VIEW) 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set failed [catch { read_view_constraints } message]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {$failed} {
  error $message
}

# The writer times the outputs without their external load and takes the
# load axis from the drivers' tables. The sign-off arrivals that the model
# is held to, and the annotated delays, are taken without it too.
set_load 0 [all_outputs]

# Sign-off arrivals at every output, late and early, rise and fall
set signoff_arrivals {}
foreach port [get_ports -filter "direction == output" *] {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $port $property]
    lappend values [expr {[string is double -strict $value] ? $value : ""}]
  }
  dict set signoff_arrivals [get_full_name $port] $values
}

# ---- Derated copies ---------------------------------------------------------

# The model writer drops set_timing_derate from its clock-to-output and clock
# tree arcs, and keeps it on the checks. The grade's factors therefore go into
# the delays themselves, the cells' into late and early copies of the Liberty
# files and the wires' into annotated delays, and the model is written with no
# derate, so that every arc carries each factor once.
set grade_age [expr {[string match *_aged $view_mode] ? "aged" : "fresh"}]
set grade_row $grade_derate($grade_age,$view_corner)

# Cells that drive a clock net take the clock factors. Their masters can
# serve in data paths too, so they get them as annotated delays, which
# carry the ratio of clock to data factor over the copies' data factor.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# The cells on the clock ports keep the data factor. With their delays
# annotated, the writer drops the clock transition from the tables.
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict unset clock_cells [get_full_name [get_cells -of_objects $pin]]
  }
}

lassign [dict get $grade_row data] data_late data_early
lassign [dict get $grade_row clock] clock_late clock_early

set python        [setting PYTHON python3]
set copies_dir    $out_dir/derated_$view_name
set derate_script [list $python $handoff_dir/derate_liberty.py --out $copies_dir --jobs $threads]
file delete -force $copies_dir
file mkdir $copies_dir

try {
  # The writer keeps the derates on the checks, so a model written now
  # holds the sign-off checks that the final model is compared with.
  set reference_file $copies_dir/reference.lib
  write_timing_model -library_name reference -cell_name $design $reference_file
  set reference_checks [model_checks $reference_file]

  exec {*}$derate_script --factors $data_late $data_early \
    {*}[kit_liberty_files $view_corner $flavours {}] >@ stdout
  if {$design eq "fse_bank"} {
    exec {*}$derate_script --factors {*}[dict get $grade_row sram] \
      $kit_dir/lib/NLDM/$grade_sram_cell.lib >@ stdout
  }
  foreach file [glob $copies_dir/late/*.lib] {
    read_liberty -max $file
  }
  foreach file [glob $copies_dir/early/*.lib] {
    read_liberty -min $file
  }

  # ---- Annotated delays -----------------------------------------------------

  # Annotated delays leave the slews as they are, as a derate does. Only the
  # wires and the clock cells are annotated, since the writer builds each
  # clock-to-output table from the unannotated arcs of the output's driver.
  set stream [open $copies_dir/clock_cells.txt w]
  puts $stream [join [dict keys $clock_cells] "\n"]
  close $stream

  unset_timing_derate
  write_sdf -digits 4 $copies_dir/delays.sdf
  exec $python $handoff_dir/derate_sdf.py --wire-factors {*}[dict get $grade_row net] \
    --group $copies_dir/clock_cells.txt [expr {$clock_late / $data_late}] [expr {$clock_early / $data_early}] \
    --out $copies_dir/derated.sdf $copies_dir/delays.sdf >@ stdout
  read_sdf $copies_dir/derated.sdf

  # ---- Model ----------------------------------------------------------------

  set lib_file $out_dir/lib/$view_name.lib
  write_timing_model -library_name $view_name -cell_name $design $lib_file
  puts "views: $lib_file"
} finally {
  file delete -force $copies_dir
}

# ---- Model against sign-off -------------------------------------------------

# Each clock-to-output table's first entry, at no clock transition and no
# external load, is held to the sign-off arrival, and every entry of the
# setup and hold tables to the reference model. Scaled delay tables shift
# the delay calculator's slews a little, and annotated delays do not follow
# the transitions along the tables' axes, so both agree within a tolerance.
set arc_tolerance   1.0
set check_tolerance 5.0
set arcs [model_arcs $lib_file]

set spread {}
set missed {}
dict for {port values} $signoff_arrivals {
  if {![dict exists $arcs $port]} {
    if {[join $values ""] ne ""} {
      error "views: $port is timed at sign-off and has no clock-to-output arc in the model"
    }
    continue
  }
  foreach signoff $values model [lrange [dict get $arcs $port] 1 4] side {late late early early} {
    if {$signoff eq ""} {
      error "views: $port has a clock-to-output arc in the model and is not timed at sign-off"
    }
    set difference [expr {$model - $signoff}]
    set share [expr {100.0 * abs($difference) / max(abs($signoff), 1.0)}]
    if {![dict exists $spread $side]} {
      dict set spread $side [list $difference $port $difference $port 0.0 0]
    }
    lassign [dict get $spread $side] least least_port most most_port worst count
    if {$difference < $least} { lassign [list $difference $port] least least_port }
    if {$difference > $most}  { lassign [list $difference $port] most most_port }
    dict set spread $side [list $least $least_port $most $most_port [expr {max($worst, $share)}] [incr count]]
    if {$share > $arc_tolerance} {
      lappend missed [format "%s %s %+.2f ps" $port $side $difference]
    }
  }
}
if {![dict size $spread]} {
  error "views: no clocked output to compare"
}

set checks [model_checks $lib_file]
if {[lsort [dict keys $checks]] ne [lsort [dict keys $reference_checks]]} {
  error "views: the model and the reference model hold different checks"
}
# Entries past the grade's transition limits are shown apart and not held.
set check_spread {}
dict for {key table} $checks {
  lassign $table values rows columns
  lassign [dict get $reference_checks $key] reference reference_rows reference_columns
  if {$rows ne $reference_rows || $columns ne $reference_columns} {
    error "views: the check table of [join $key] has other axes than the reference model's"
  }
  foreach row $rows {
    foreach column $columns {
      set difference [expr {[lindex $values 0] - [lindex $reference 0]}]
      set values    [lrange $values 1 end]
      set reference [lrange $reference 1 end]
      set within [expr {$row <= $grade_clock_transition && $column <= $grade_data_transition}]
      set group "[lindex $key 2][expr {$within ? "" : " past"}]"
      if {![dict exists $check_spread $group]} {
        dict set check_spread $group [list $difference [lindex $key 0] $difference [lindex $key 0] 0]
      }
      lassign [dict get $check_spread $group] least least_pin most most_pin count
      if {$difference < $least} { lassign [list $difference [lindex $key 0]] least least_pin }
      if {$difference > $most}  { lassign [list $difference [lindex $key 0]] most most_pin }
      dict set check_spread $group [list $least $least_pin $most $most_pin [incr count]]
      if {$within && abs($difference) > $check_tolerance} {
        lappend missed [format "%s %s %+.2f ps" [lindex $key 0] [lindex $key 2] $difference]
      }
    }
  }
}

set comparison [list [format "%-13s %8s %10s  %-20s %10s  %-20s %8s" \
  side arrivals "least ps" "at pin" "most ps" "at pin" "worst %"]]
dict for {side row} $spread {
  lassign $row least least_port most most_port worst count
  lappend comparison [format "%-13s %8d %10.2f  %-20s %10.2f  %-20s %8.3f" \
    $side $count $least $least_port $most $most_port $worst]
}
set check_rows [list [format "%-17s %8s %10s  %-20s %10s  %s" \
  check entries "least ps" "at pin" "most ps" "at pin"]]
foreach group [lsort [dict keys $check_spread]] {
  lassign [dict get $check_spread $group] least least_pin most most_pin count
  lappend check_rows [format "%-17s %8d %10.2f  %-20s %10.2f  %s" $group $count $least $least_pin $most $most_pin]
}

set stream [open $out_dir/reports/${view_name}_model.txt w]
puts $stream "$design in mode $view_mode at corner $view_corner, [file tail $lib_file] against sign-off"
puts $stream ""
puts $stream "Clock to output, first table entry at no clock transition and no external load less the"
puts $stream "sign-off arrival, held within $arc_tolerance %"
puts $stream [join $comparison "\n"]
puts $stream ""
puts $stream "Setup and hold, every table entry less the reference model's, held within $check_tolerance ps up to"
puts $stream "$grade_clock_transition ps of clock and $grade_data_transition ps of data transition (past: beyond them)"
puts $stream [join $check_rows "\n"]
puts $stream ""
puts $stream "Grade factors, late and early: [join [lmap kind {data clock net sram} {
  format "%s %s" $kind [join [dict get $grade_row $kind] /]
}] {, }]"
puts $stream "Annotated clock cells: [dict size $clock_cells]"
close $stream
puts "views: model [join [concat [lrange $comparison 1 end] [lrange $check_rows 1 end]] {; }]"

if {[llength $missed]} {
  error "views: model off sign-off beyond its tolerance at [llength $missed] entries,\
    such as [join [lrange $missed 0 2] {, }]"
}

# The abstract is the same in every mode and corner.
if {$view_mode eq "func_aged" && $view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "views: $out_dir/$design.lef"
}
