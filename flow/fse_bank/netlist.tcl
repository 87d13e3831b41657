# =============================================================================
# netlist.tcl : fse_bank placed netlist for the equivalence check
# =============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

read_db $results_dir/3_place.odb

# Taps have no Liberty view, and the equivalence check refuses a cell that
# no library defines. Supply pins are left out, as in the synthesized netlist.
write_verilog -remove_cells $kit_tap_cell $results_dir/3_place.v
