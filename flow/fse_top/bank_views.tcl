# =============================================================================
# bank_views.tcl : partition abstract and timing view from its layout
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

file mkdir $views_dir
set_thread_count $threads

read_db $bank_database
kit_read_liberty $corner $flavours $liberty_macros

# The view is written without driving cells, because the timing model would
# count a port's driver into every arc from that port.
set ::env(TIMING_VIEW) 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
foreach file $bank_sdc_files {
  read_sdc $file
}
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

kit_wire_values
estimate_parasitics -placement

set view [bank_view $corner]
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $bank_master $view

# The abstract is the same at every corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $bank_lef
}
