// ============================================================================
// fse_spine_stage.sv : one column of the spine, OR chain gates
// ============================================================================

module fse_spine_stage
  import fse_pkg::*;
(
  // Clock, reset and test
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [1:0][SCAN_CHAINS_BANK-1:0]       scan_in,
  output logic [1:0][SCAN_CHAINS_BANK-1:0]       scan_out,

  // From the top units
  input  logic [1:0]                             in_valid,
  input  logic [LINE_BITS-1:0]                   in_line,
  input  logic                                   in_kind,
  input  logic [5:0]                             in_first,
  input  logic [5:0]                             in_last,
  input  logic [SLOT_BITS-1:0]                   in_string,
  input  logic                                   in_combined,
  input  logic [DATA_BITS-1:0]                   in_data,
  input  logic [1:0]                             rq_grant,
  input  logic                                   rq_grant_rfo,
  input  logic [1:0]                             gnt_valid,
  input  logic [ENTRY_BITS-1:0]                  gnt_entry,
  input  logic [DATA_BITS-1:0]                   gnt_data,
  input  logic [1:0]                             slot_grant,
  input  logic [STRING_SLOTS-1:0]                wo_open,
  input  logic [1:0]                             rel_valid,
  input  logic [ENTRY_BITS-1:0]                  rel_entry,
  input  logic                                   snp_valid,
  input  logic [LINE_BITS-1:0]                   snp_line,

  // To the top units
  output logic [1:0]                             rq_pend_own,
  output logic [1:0]                             rq_pend_rfo,
  output logic [1:0]                             slot_req,
  output logic [1:0]                             slot_urgent,

  // Request chain
  input  logic                                   rq_valid_west,
  input  logic                                   rq_kind_west,
  input  logic [ENTRY_BITS-1:0]                  rq_entry_west,
  input  logic [LINE_BITS-1:0]                   rq_line_west,
  input  logic [SLOT_BITS-1:0]                   rq_string_west,
  output logic                                   rq_valid_east,
  output logic                                   rq_kind_east,
  output logic [ENTRY_BITS-1:0]                  rq_entry_east,
  output logic [LINE_BITS-1:0]                   rq_line_east,
  output logic [SLOT_BITS-1:0]                   rq_string_east,

  // Write-out chain
  input  logic                                   wo_valid_west,
  input  logic [ENTRY_BITS-1:0]                  wo_entry_west,
  input  logic                                   wo_rfo_west,
  input  logic [SLOT_BITS-1:0]                   wo_string_west,
  input  logic                                   wo_combined_west,
  input  logic [LINE_BITS-1:0]                   wo_line_west,
  input  logic [DATA_BITS-1:0]                   wo_data_west,
  input  logic [BYTES-1:0]                       wo_be_west,
  output logic                                   wo_valid_east,
  output logic [ENTRY_BITS-1:0]                  wo_entry_east,
  output logic                                   wo_rfo_east,
  output logic [SLOT_BITS-1:0]                   wo_string_east,
  output logic                                   wo_combined_east,
  output logic [LINE_BITS-1:0]                   wo_line_east,
  output logic [DATA_BITS-1:0]                   wo_data_east,
  output logic [BYTES-1:0]                       wo_be_east,

  // Hit chain
  input  logic                                   hit_west,
  output logic                                   hit_east,

  // To the two banks, the upper bank at index 0 and the lower at index 1
  output logic                                   bank_clk,
  output logic                                   bank_rst_n,
  output logic                                   bank_scan_en,
  output logic [1:0][SCAN_CHAINS_BANK-1:0]       bank_scan_in,
  output logic [1:0]                             bank_in_valid,
  output logic [LINE_BITS-1:0]                   bank_in_line,
  output logic                                   bank_in_kind,
  output logic [5:0]                             bank_in_first,
  output logic [5:0]                             bank_in_last,
  output logic [SLOT_BITS-1:0]                   bank_in_string,
  output logic                                   bank_in_combined,
  output logic [DATA_BITS-1:0]                   bank_in_data,
  output logic [1:0]                             bank_rq_grant,
  output logic                                   bank_rq_grant_rfo,
  output logic [1:0]                             bank_gnt_valid,
  output logic [ENTRY_BITS-1:0]                  bank_gnt_entry,
  output logic [DATA_BITS-1:0]                   bank_gnt_data,
  output logic [1:0]                             bank_slot_grant,
  output logic [STRING_SLOTS-1:0]                bank_wo_open,
  output logic [1:0]                             bank_rel_valid,
  output logic [ENTRY_BITS-1:0]                  bank_rel_entry,
  output logic                                   bank_snp_valid,
  output logic [LINE_BITS-1:0]                   bank_snp_line,

  // From the two banks
  input  logic [1:0][SCAN_CHAINS_BANK-1:0]       bank_scan_out,
  input  logic [1:0]                             bank_rq_pend_own,
  input  logic [1:0]                             bank_rq_pend_rfo,
  input  logic [1:0]                             bank_rq_valid,
  input  logic [1:0]                             bank_rq_kind,
  input  logic [1:0][ENTRY_BITS-1:0]             bank_rq_entry,
  input  logic [1:0][LINE_BITS-1:0]              bank_rq_line,
  input  logic [1:0][SLOT_BITS-1:0]              bank_rq_string,
  input  logic [1:0]                             bank_slot_req,
  input  logic [1:0]                             bank_slot_urgent,
  input  logic [1:0]                             bank_wo_valid,
  input  logic [1:0][ENTRY_BITS-1:0]             bank_wo_entry,
  input  logic [1:0]                             bank_wo_rfo,
  input  logic [1:0][SLOT_BITS-1:0]              bank_wo_string,
  input  logic [1:0]                             bank_wo_combined,
  input  logic [1:0][LINE_BITS-1:0]              bank_wo_line,
  input  logic [1:0][DATA_BITS-1:0]              bank_wo_data,
  input  logic [1:0][BYTES-1:0]                  bank_wo_be,
  input  logic [1:0]                             bank_snp_hit
);

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  assign bank_clk          = clk;
  assign bank_rst_n        = rst_n;
  assign bank_scan_en      = scan_en;
  assign bank_scan_in      = scan_in;
  assign scan_out          = bank_scan_out;

  assign bank_in_valid     = in_valid;
  assign bank_in_line      = in_line;
  assign bank_in_kind      = in_kind;
  assign bank_in_first     = in_first;
  assign bank_in_last      = in_last;
  assign bank_in_string    = in_string;
  assign bank_in_combined  = in_combined;
  assign bank_in_data      = in_data;
  assign bank_rq_grant     = rq_grant;
  assign bank_rq_grant_rfo = rq_grant_rfo;
  assign bank_gnt_valid    = gnt_valid;
  assign bank_gnt_entry    = gnt_entry;
  assign bank_gnt_data     = gnt_data;
  assign bank_slot_grant   = slot_grant;
  assign bank_wo_open      = wo_open;
  assign bank_rel_valid    = rel_valid;
  assign bank_rel_entry    = rel_entry;
  assign bank_snp_valid    = snp_valid;
  assign bank_snp_line     = snp_line;

  assign rq_pend_own       = bank_rq_pend_own;
  assign rq_pend_rfo       = bank_rq_pend_rfo;
  assign slot_req          = bank_slot_req;
  assign slot_urgent       = bank_slot_urgent;

  // ==========================================================================
  // OR chain gates, west to east
  // ==========================================================================

  assign rq_valid_east    = rq_valid_west    | bank_rq_valid[0]    | bank_rq_valid[1];
  assign rq_kind_east     = rq_kind_west     | bank_rq_kind[0]     | bank_rq_kind[1];
  assign rq_entry_east    = rq_entry_west    | bank_rq_entry[0]    | bank_rq_entry[1];
  assign rq_line_east     = rq_line_west     | bank_rq_line[0]     | bank_rq_line[1];
  assign rq_string_east   = rq_string_west   | bank_rq_string[0]   | bank_rq_string[1];

  assign wo_valid_east    = wo_valid_west    | bank_wo_valid[0]    | bank_wo_valid[1];
  assign wo_entry_east    = wo_entry_west    | bank_wo_entry[0]    | bank_wo_entry[1];
  assign wo_rfo_east      = wo_rfo_west      | bank_wo_rfo[0]      | bank_wo_rfo[1];
  assign wo_string_east   = wo_string_west   | bank_wo_string[0]   | bank_wo_string[1];
  assign wo_combined_east = wo_combined_west | bank_wo_combined[0] | bank_wo_combined[1];
  assign wo_line_east     = wo_line_west     | bank_wo_line[0]     | bank_wo_line[1];
  assign wo_data_east     = wo_data_west     | bank_wo_data[0]     | bank_wo_data[1];
  assign wo_be_east       = wo_be_west       | bank_wo_be[0]       | bank_wo_be[1];

  assign hit_east         = hit_west         | bank_snp_hit[0]     | bank_snp_hit[1];

endmodule
