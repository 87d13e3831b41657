# =============================================================================
# grade.tcl : derates and transition limits of the grade
# =============================================================================

# ---- Grade values -----------------------------------------------------------

# The values are built from the installed kit by flow/grade/build_grade.py.
# A missing file stops the SDC, so that no mode is timed without its grade.
set grade_file [file join [file dirname [file dirname [info script]]] build constraints grade_values.tcl]
if {[info exists ::env(GRADE_FILE)]} {
    set grade_file $::env(GRADE_FILE)
}
if {![file exists $grade_file]} {
    error "grade.tcl: $grade_file is missing; build it with flow/grade/build_grade.py"
}
source $grade_file

set grade_age [expr {[string match *_aged $mode_name] ? "aged" : "fresh"}]
if {![info exists grade_derate($grade_age,$corner_name)]} {
    error "grade.tcl: no derate for $grade_age at corner $corner_name"
}
set grade_row $grade_derate($grade_age,$corner_name)

# ---- Derates ----------------------------------------------------------------

lassign [dict get $grade_row data] late early
set_timing_derate -late  -data -cell_delay $late
set_timing_derate -early -data -cell_delay $early

lassign [dict get $grade_row clock] late early
set_timing_derate -late  -clock -cell_delay $late
set_timing_derate -early -clock -cell_delay $early

lassign [dict get $grade_row net] late early
set_timing_derate -late  -net_delay $late
set_timing_derate -early -net_delay $early

# The SRAM has a typical view only, so its own factor replaces the cell derate
lassign [dict get $grade_row sram] late early
set_timing_derate -late  -cell_delay $late  [get_lib_cells */$grade_sram_cell]
set_timing_derate -early -cell_delay $early [get_lib_cells */$grade_sram_cell]

# ---- Transition limits ------------------------------------------------------

set_max_transition $grade_data_transition [current_design]
set_max_transition -clock_path $grade_clock_transition [all_clocks]
