# =============================================================================
# setup.tcl : fse_bank settings by stage of the flow
# =============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file normalize $flow_dir/../..]
source $project_dir/flow/common/kit.tcl

# ---- Design -----------------------------------------------------------------

set design       fse_bank
set results_dir  [setting RESULTS_DIR $project_dir/build/flow/fse_bank]
set reports_dir  $results_dir/reports
set netlist_file [setting SYNTH_NETLIST_FILES $project_dir/build/synth/fse_bank/synth.v]
set sdc_files    [setting SDC_FILE $project_dir/constraints/fse_bank.sdc]
set grade_file   [setting GRADE_FILE $project_dir/build/constraints/grade_values.tcl]
set threads      [setting NUM_CORES 4]

# ---- Mode and corner --------------------------------------------------------

# The constraints read the mode and corner as sign-off passes them.
set ::env(SIGNOFF_MODE)   func_aged
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE)   slow
set ::clock_tree_built    0

set corner   SS
set flavours {R L SL}
set macros   {fakeram7_64x256}

# ---- Floorplan --------------------------------------------------------------

# The scan netlist grows by this share before the final layout, port buffers
# apart. The release 1.0 netlist grew from 3,555 to 4,286 um2 between the scan
# swap and the final layout (run 27), 20.6%, so 21% is allowed here.
set target_utilization 53.0
set growth             0.21
set outline_aspect     [expr {94.0 / 126.0}]
set core_margin        0.54

# The outline was sized by the rule above from the netlist of the RTL frozen
# for release 1.1 (run 28) and is then held, so that later RTL changes do
# not move it. The sizing above then only predicts utilization.
set frozen_die         {127.656 95.580}
set port_buffer        BUFx2_ASAP7_75t_R

# The SRAM's pins lie on its west edge at R0. MY turns them east, toward the
# data path, and keeps them on M4 tracks. R90 would put them on an edge that
# M4, a horizontal layer, cannot reach.
set sram_orientation MY
set sram_halo_x      2.0
set sram_halo_y      2.0
set sram_track_layer M4

# ---- Pins -------------------------------------------------------------------

set pin_layers     {M3 M5}
set pin_length     0.192
set pin_end_margin 1.0
set clock_port     clk
set clock_layer    M5
set clock_gap      1.0

# West to east along the spine edge. Each byte slice holds that byte of the
# intake, grant and write-out data and its byte enable, the bits that the
# merge joins.
set pins_west {
  rst_n scan_en scan_in
  in_valid in_kind in_string in_combined in_first in_last in_line
  rel_valid rel_entry
  rq_grant rq_grant_rfo rq_pend_own rq_pend_rfo rq_valid rq_kind rq_entry rq_string rq_line
}
set pins_slice_buses  {in_data gnt_data wo_data}
set pins_slice_enable wo_be
set pins_east {
  gnt_valid gnt_entry
  slot_req slot_urgent slot_grant wo_open
  wo_valid wo_entry wo_rfo wo_string wo_combined wo_line
  snp_valid snp_line snp_hit
  scan_out
}

# ---- Power grid -------------------------------------------------------------

set rail_width         0.018
set strap_m5_width     0.120
set strap_m5_spacing   0.072
set strap_m5_pitch     5.400
set strap_m5_offset    0.300
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     10.800
set strap_m6_offset    0.513

# ---- Routing ----------------------------------------------------------------

source $grade_file
lassign $grade_routing_layers($design) min_routing_layer max_routing_layer

# ---- Scan -------------------------------------------------------------------

set scan_chains      4
set scan_band        2.7
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_fanout      32
set scan_out_buffer  BUFx2_ASAP7_75t_R

# ---- Placement --------------------------------------------------------------

set place_density 0.60
