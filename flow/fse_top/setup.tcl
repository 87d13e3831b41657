# =============================================================================
# setup.tcl : fse_top settings by stage of the flow
# =============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file normalize $flow_dir/../..]
source $project_dir/flow/common/kit.tcl

# ---- Design -----------------------------------------------------------------

set design       fse_top
set results_dir  [setting RESULTS_DIR $project_dir/build/flow/fse_top]
set reports_dir  $results_dir/reports
set netlist_file [setting SYNTH_NETLIST_FILES $project_dir/build/synth/fse_top/synth.v]
set sdc_files    [setting SDC_FILE $project_dir/constraints/fse_top.sdc]
set grade_file   [setting GRADE_FILE $project_dir/build/constraints/grade_values.tcl]
set threads      [setting NUM_CORES 4]

# ---- Partition views --------------------------------------------------------

# Abstract and timing views of the routed partition, one a corner, as its
# back end writes them. Views of the placed partition can stand in for them
# (VIEWS_DIR), but carry no clock tree, so figures that rest on them are
# estimates.
set bank_master    fse_bank
set views_dir      [file normalize [setting VIEWS_DIR $project_dir/build/flow/fse_bank/views]]
set bank_lef       [setting BANK_LEF $views_dir/fse_bank.lef]
set bank_lib       [setting BANK_LIB $views_dir/fse_bank_func_aged_SS.lib]
set bank_database  [setting BANK_DB $project_dir/build/flow/fse_bank/3_place.odb]
set bank_sdc_files [setting BANK_SDC $project_dir/constraints/fse_bank.sdc]

# Timing view of one corner, named as the partition's back end names it
proc bank_view {corner} {
  global views_dir
  return $views_dir/fse_bank_func_aged_$corner.lib
}

# ---- Mode and corner --------------------------------------------------------

# The constraints read the mode and corner as sign-off passes them.
set ::env(SIGNOFF_MODE)   [setting SIGNOFF_MODE func_aged]
set ::env(SIGNOFF_CORNER) [setting SIGNOFF_CORNER SS]
set ::env(SIGNOFF_ROLE)   slow
set ::clock_tree_built    0

set corner   $::env(SIGNOFF_CORNER)
set flavours {R L SL}
set macros   {}

# The SRAM inside the partition has its Liberty read here as sign-off reads
# it, so that the grade's SRAM derate finds its cell.
set liberty_macros {fakeram7_64x256}

# ---- Floorplan --------------------------------------------------------------

# Two rows of four partitions about a spine that carries the buses. The
# outline follows from the partition's own outline and these widths.
set strip_width   15.0
set channel_width 10.0
set spine_height  104.0
set bank_halo     1.0

# M3 (0.036 um) and M5 (0.048 um) tracks coincide every 0.144 um, so a
# partition whose x lies on that step has every spine-edge pin on a track.
set bank_track_step 0.144

# Banks 0 to 3 form the upper row and banks 4 to 7 the lower row, west to
# east, so that column c holds banks c and c + 4.
set columns      4
set upper_orient R0
set lower_orient MX

# The aging monitor's keep-out sits in the upper half of the spine beside the
# third column from the west, clear of the spine's centre line. It lies 4 um
# below the upper row, so that it takes as little of the bus band as it can.
# The global route overflowed more around it with each wider gap tried (6, 10
# and 20 um).
set keepout_size   20.0
set keepout_column 2
set keepout_gap    4.0
set keepout_layers {M1 M2 M3 M4}
set keepout_clear  1.0

# Units of the spine from west to east, for the placement record
set spine_units {u_intake u_aligner u_splitter u_tracker u_checkpoint u_snoop}

# ---- Pins -------------------------------------------------------------------

set west_ports {req_* sd_* rsp_* intr_* clk rst_n tclk test_mode scan_en scan_in* scan_out*}
set east_ports {l2_req_* l2_gnt_* l2_wr_* snp_* l2_link_ready}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ---- Power grid -------------------------------------------------------------

# Rails, M5 and M6 straps as in the partition. Across the spine the M6
# straps stand evenly at no more than twice the pitch, from a pair about 2 um
# off each row of partitions, which leaves most of its M6 to the buses. With
# no M6 strap between the edge bands the middle dropped 3.8% (run 17).
set rail_width       0.018
set strap_m5_width   0.120
set strap_m5_spacing 0.072
set strap_m5_pitch   5.400
set strap_m5_offset  0.300
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   10.800
set strap_m6_offset  0.513
set strap_m7_width   0.544
set strap_m7_pitch   10.800
set strap_m7_offset  2.700

set strap_m7_bank_pitch   5.400
set strap_m7_bank_spacing 0.256

# M8 and M9 carry the whole top from its bumps and no signal. At 1.6 um on a
# 12.5 um pitch a bump fed one M9 strap, whose segments beside it took up to
# 6 mA, and the drop was 2.7% (run 19). At the widest strap the kit allows, on
# half that pitch, every bump feeds two or three straps (run 22).
set strap_m8_width   2.000
set strap_m8_pitch   6.250
set strap_m8_offset  3.125
set strap_m9_width   2.000
set strap_m9_pitch   6.250
set strap_m9_offset  3.125

# ---- Scan -------------------------------------------------------------------

# The top's own chains take the port bits after the partitions' four each.
set scan_chains      4
set scan_first_chain 32
set bank_scan_chains 4
set scan_column      5.0
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_fanout      16
set scan_out_buffer  BUFx2_ASAP7_75t_R

# Each partition chain starts and ends on a flop beside its ports at the
# west edge. The chains of the east columns would otherwise cross 500 um of
# spine inside the 400 ps port budgets of the functional modes.
set scan_stage_inset     4.0

# ---- Placement --------------------------------------------------------------

# The spine is sized for its buses, not its cells, so the cells fill a small
# share of the rows. A modest density keeps each unit compact along the spine.
set place_density 0.55

# ---- Routing ----------------------------------------------------------------

source $grade_file
lassign $grade_routing_layers($design) min_routing_layer max_routing_layer
set routing_adjustment 0.25
set keepout_window     10.0

# ---- Repair -----------------------------------------------------------------

# Repairs for slew and setup space repeaters of BUFx8 and up along the
# buses, in place of chains of the smallest ones. Hold repair takes every
# size, and the kit's RVT delay cells besides, which the kit's list of cells
# to leave out otherwise bars. One HB4xp67 gives about 35 ps at FF, where
# each port register needs 40 to 45 ps.
set small_repeaters {}
foreach flavour $flavours {
  foreach base {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f INVx1 INVx2 INVx3 INVx4 INVx5 INVx6} {
    lappend small_repeaters [kit_cell_name $base $flavour]
  }
}
set hold_delay_cells [lmap base {HB1xp67 HB2xp67 HB3xp67 HB4xp67} { kit_cell_name $base R }]
