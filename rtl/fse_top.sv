// ============================================================================
// fse_top.sv : Banteng-FSE top level
// ============================================================================

module fse_top
  import fse_pkg::*;
(
  // Request port
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [1:0]                 req_type,
  input  logic [ID_BITS-1:0]         req_id,
  input  logic [PAGE_BITS-1:0]       req_page,
  input  logic [OFFSET_BITS-1:0]     req_offset,
  input  logic [LENGTH_BITS-1:0]     req_length,
  input  logic [2:0]                 req_memtype,
  input  logic                       req_fault,
  input  logic [PATTERN_BITS-1:0]    req_pattern,
  input  logic [3:0]                 req_pattern_len,
  input  logic [5:0]                 req_src_offset,
  input  logic [3:0]                 req_cfg_addr,
  input  logic [31:0]                req_cfg_data,

  // Store data port
  input  logic                       sd_valid,
  output logic                       sd_ready,
  input  logic [DATA_BITS-1:0]       sd_data,

  // Response port
  output logic                       rsp_valid,
  output logic [ID_BITS-1:0]         rsp_id,
  output logic [1:0]                 rsp_status,
  output logic [2:0]                 rsp_reason,
  output logic [LENGTH_BITS-1:0]     rsp_bytes,

  // Interrupt port
  input  logic                       intr_req,
  output logic                       intr_ack,
  output logic [LENGTH_BITS-1:0]     intr_bytes,

  // L2 request port
  output logic                       l2_req_valid,
  output logic                       l2_req_kind,
  output logic [TAG_BITS-1:0]        l2_req_tag,
  output logic [LINE_BITS-1:0]       l2_req_line,
  input  logic                       l2_req_credit,

  // L2 grant port
  input  logic                       l2_gnt_valid,
  input  logic [TAG_BITS-1:0]        l2_gnt_tag,
  input  logic [DATA_BITS-1:0]       l2_gnt_data,
  output logic                       l2_gnt_credit,

  // L2 write-out port
  output logic                       l2_wr_valid,
  output logic [LINE_BITS-1:0]       l2_wr_line,
  output logic [DATA_BITS-1:0]       l2_wr_data,
  output logic [BYTES-1:0]           l2_wr_be,
  input  logic                       l2_wr_credit,

  // Snoop port and link state
  input  logic                       snp_valid,
  input  logic [ADDR_BITS-1:0]       snp_addr,
  output logic                       snp_rsp_valid,
  output logic                       snp_rsp_hit,
  output logic                       l2_link_ready,

  // Clock, reset and test
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       tclk,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic               clk_core;
  logic               west_rst_n;
  logic               west_live_next;
  logic [COLUMNS-1:0] column_rst_n;
  logic               east_rst_n;
  logic               link_ready;

  fse_clock_mux u_clock_mux (
    .clk       (clk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  fse_reset_pipe u_reset_pipe (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .west_rst_n     (west_rst_n),
    .west_live_next (west_live_next),
    .column_rst_n   (column_rst_n),
    .east_rst_n     (east_rst_n),
    .link_ready     (link_ready)
  );

  assign l2_link_ready = link_ready;

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [BEAT_SLOTS-1:0][DATA_BITS-1:0] beat_data;
  logic [BEAT_SLOTS-1:0]                beat_oldest;
  logic [BEAT_SLOTS-1:0]                beat_second;
  logic [1:0]                           beat_count;
  logic [1:0]                           beat_pop;
  logic                                 beat_flush;
  logic                                 head_valid;
  logic                                 head_pop;
  logic [ID_BITS-1:0]                   head_id;
  logic                                 head_copy;
  logic [2:0]                           head_reason;
  logic [PAGE_BITS-1:0]                 head_page;
  logic [OFFSET_BITS-1:0]               head_start;
  logic [OFFSET_BITS-1:0]               head_end;
  logic [LENGTH_BITS-1:0]               head_length;
  logic                                 head_partial;
  logic [2:0]                           head_bank;
  logic [3:0][2:0]                      head_rotation;
  logic                                 head_spans;
  logic                                 head_final_spans;
  logic                                 head_source_ahead;
  logic                                 head_one_line;
  logic                                 head_two_lines;
  logic                                 head_joins;
  logic [7:0]                           head_beats;
  logic [PATTERN_BITS-1:0]              head_pattern;
  logic [2:0]                           head_pattern_last;
  logic [2:0]                           head_phase;
  logic                                 fallback_answered;
  logic                                 intake_busy;

  fse_intake u_intake (
    .clk               (clk_core),
    .rst_n             (west_rst_n),
    .live_next         (west_live_next),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_type          (req_type),
    .req_id            (req_id),
    .req_page          (req_page),
    .req_offset        (req_offset),
    .req_length        (req_length),
    .req_memtype       (req_memtype),
    .req_fault         (req_fault),
    .req_pattern       (req_pattern),
    .req_pattern_len   (req_pattern_len),
    .req_src_offset    (req_src_offset),
    .req_cfg_addr      (req_cfg_addr),
    .req_cfg_data      (req_cfg_data),
    .sd_valid          (sd_valid),
    .sd_ready          (sd_ready),
    .sd_data           (sd_data),
    .intr_req          (intr_req),
    .beat_data         (beat_data),
    .beat_oldest       (beat_oldest),
    .beat_second       (beat_second),
    .beat_count        (beat_count),
    .beat_pop          (beat_pop),
    .beat_flush        (beat_flush),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_id           (head_id),
    .head_copy         (head_copy),
    .head_reason       (head_reason),
    .head_page         (head_page),
    .head_start        (head_start),
    .head_end          (head_end),
    .head_length       (head_length),
    .head_partial      (head_partial),
    .head_bank         (head_bank),
    .head_rotation     (head_rotation),
    .head_spans        (head_spans),
    .head_final_spans  (head_final_spans),
    .head_source_ahead (head_source_ahead),
    .head_one_line     (head_one_line),
    .head_two_lines    (head_two_lines),
    .head_joins        (head_joins),
    .head_beats        (head_beats),
    .head_pattern      (head_pattern),
    .head_pattern_last (head_pattern_last),
    .head_phase        (head_phase),
    .fallback_answered (fallback_answered),
    .busy              (intake_busy)
  );

  // ==========================================================================
  // Splitter and aligner
  // ==========================================================================

  logic                   low_absent;
  logic                   copy;
  logic                   string_load;
  logic                   string_second;
  logic                   pattern_advance;
  logic [2:0]             pattern_last;
  logic [1:0]             next_skip;
  logic                   next_low_absent;
  logic [SLOT_BITS-1:0]   slot_free_index;
  logic                   slots_full;
  logic                   slots_empty;
  logic                   interrupt;
  logic                   line_ready;
  logic [2:0]             line_bank;
  logic [LINE_BITS-1:0]   line_address;
  logic                   line_kind;
  logic [5:0]             line_first;
  logic [5:0]             line_last;
  logic [SLOT_BITS-1:0]   line_string;
  logic                   line_final;
  logic                   line_opens;
  logic                   line_combined;
  logic [DATA_BITS-1:0]   line_data;
  logic                   next_valid;
  logic [2:0]             next_bank;
  logic                   go;
  logic [ID_BITS-1:0]     string_id;
  logic [LENGTH_BITS-1:0] string_length;
  logic                   stop;
  logic [SLOT_BITS-1:0]   stop_slot;
  logic [LENGTH_BITS-1:0] stop_bytes;
  logic                   answer_valid;
  logic [1:0]             answer_status;
  logic [2:0]             answer_reason;
  logic [ID_BITS-1:0]     answer_id;
  logic                   splitter_busy;

  fse_splitter u_splitter (
    .clk               (clk_core),
    .rst_n             (west_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_id           (head_id),
    .head_copy         (head_copy),
    .head_reason       (head_reason),
    .head_page         (head_page),
    .head_start        (head_start),
    .head_end          (head_end),
    .head_length       (head_length),
    .head_partial      (head_partial),
    .head_bank         (head_bank),
    .head_spans        (head_spans),
    .head_final_spans  (head_final_spans),
    .head_source_ahead (head_source_ahead),
    .head_one_line     (head_one_line),
    .head_two_lines    (head_two_lines),
    .head_joins        (head_joins),
    .head_beats        (head_beats),
    .head_pattern_last (head_pattern_last),
    .beat_count        (beat_count),
    .beat_pop          (beat_pop),
    .beat_flush        (beat_flush),
    .low_absent        (low_absent),
    .copy              (copy),
    .string_load       (string_load),
    .string_second     (string_second),
    .pattern_advance   (pattern_advance),
    .pattern_last      (pattern_last),
    .next_skip         (next_skip),
    .next_low_absent   (next_low_absent),
    .slot_free_index   (slot_free_index),
    .slots_full        (slots_full),
    .slots_empty       (slots_empty),
    .interrupt         (interrupt),
    .line_ready        (line_ready),
    .line_bank         (line_bank),
    .line_address      (line_address),
    .line_kind         (line_kind),
    .line_first        (line_first),
    .line_last         (line_last),
    .line_string       (line_string),
    .line_final        (line_final),
    .line_opens        (line_opens),
    .line_combined     (line_combined),
    .next_valid        (next_valid),
    .next_bank         (next_bank),
    .go                (go),
    .string_id         (string_id),
    .string_length     (string_length),
    .stop              (stop),
    .stop_slot         (stop_slot),
    .stop_bytes        (stop_bytes),
    .answer_valid      (answer_valid),
    .answer_status     (answer_status),
    .answer_reason     (answer_reason),
    .answer_id         (answer_id),
    .fallback_answered (fallback_answered),
    .busy              (splitter_busy)
  );

  fse_aligner u_aligner (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .beat_data         (beat_data),
    .beat_oldest       (beat_oldest),
    .beat_second       (beat_second),
    .low_absent        (low_absent),
    .copy              (copy),
    .string_load       (string_load),
    .string_second     (string_second),
    .load_rotation     (head_rotation),
    .load_pattern      (head_pattern),
    .load_pattern_last (head_pattern_last),
    .load_phase        (head_phase),
    .pattern_advance   (pattern_advance),
    .pattern_last      (pattern_last),
    .combine           (line_combined),
    .next_copy         (head_copy),
    .next_first        (head_start[5:0]),
    .next_skip         (next_skip),
    .next_low_absent   (next_low_absent),
    .line_data         (line_data)
  );

  // ==========================================================================
  // Checkpoint
  // ==========================================================================

  logic                    written_valid;
  logic [SLOT_BITS-1:0]    written_string;
  logic                    written_combined;
  logic [STRING_SLOTS-1:0] slot_live;
  logic [STRING_SLOTS-1:0] slot_cut;
  logic [SLOT_BITS-1:0]    slot_head;

  fse_checkpoint u_checkpoint (
    .clk             (clk_core),
    .rst_n           (west_rst_n),
    .go              (go),
    .line_string     (line_string),
    .line_final      (line_final),
    .line_opens      (line_opens),
    .line_combined   (line_combined),
    .string_id       (string_id),
    .string_length   (string_length),
    .next_id         (head_id),
    .next_length     (head_length),
    .written_valid   (written_valid),
    .written_string  (written_string),
    .written_combined (written_combined),
    .stop            (stop),
    .stop_slot       (stop_slot),
    .stop_bytes      (stop_bytes),
    .answer_valid    (answer_valid),
    .answer_status   (answer_status),
    .answer_reason   (answer_reason),
    .answer_id       (answer_id),
    .slot_free_index (slot_free_index),
    .slots_full      (slots_full),
    .slots_empty     (slots_empty),
    .slot_live       (slot_live),
    .slot_cut        (slot_cut),
    .slot_head       (slot_head),
    .intr_req        (intr_req),
    .intr_ack        (intr_ack),
    .intr_bytes      (intr_bytes),
    .interrupt       (interrupt),
    .engine_busy     (intake_busy | splitter_busy),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_status      (rsp_status),
    .rsp_reason      (rsp_reason),
    .rsp_bytes       (rsp_bytes)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  logic [BANKS-1:0]                      in_valid;
  logic [LINE_BITS-1:0]                  in_line;
  logic                                  in_kind;
  logic [5:0]                            in_first;
  logic [5:0]                            in_last;
  logic [SLOT_BITS-1:0]                  in_string;
  logic                                  in_combined;
  logic [DATA_BITS-1:0]                  in_data;
  logic [BANKS-1:0]                      rq_pend_own;
  logic [BANKS-1:0]                      rq_pend_rfo;
  logic [BANKS-1:0]                      rq_grant;
  logic                                  rq_grant_rfo;
  logic [BANKS-1:0]                      gnt_valid;
  logic [ENTRY_BITS-1:0]                 gnt_entry;
  logic [DATA_BITS-1:0]                  gnt_data;
  logic [BANKS-1:0]                      slot_req;
  logic [BANKS-1:0]                      slot_urgent;
  logic [BANKS-1:0]                      slot_grant;
  logic [STRING_SLOTS-1:0]               wo_open;
  logic [BANKS-1:0]                      rel_valid;
  logic [ENTRY_BITS-1:0]                 rel_entry;

  // OR chains, west end at index 0 and east end at index COLUMNS
  logic [COLUMNS:0]                      chain_rq_valid;
  logic [COLUMNS:0]                      chain_rq_kind;
  logic [COLUMNS:0][ENTRY_BITS-1:0]      chain_rq_entry;
  logic [COLUMNS:0][LINE_BITS-1:0]       chain_rq_line;
  logic [COLUMNS:0][SLOT_BITS-1:0]       chain_rq_string;
  logic [COLUMNS:0]                      chain_wo_valid;
  logic [COLUMNS:0][ENTRY_BITS-1:0]      chain_wo_entry;
  logic [COLUMNS:0]                      chain_wo_rfo;
  logic [COLUMNS:0][SLOT_BITS-1:0]       chain_wo_string;
  logic [COLUMNS:0]                      chain_wo_combined;
  logic [COLUMNS:0][LINE_BITS-1:0]       chain_wo_line;
  logic [COLUMNS:0][DATA_BITS-1:0]       chain_wo_data;
  logic [COLUMNS:0][BYTES-1:0]           chain_wo_be;
  logic [COLUMNS:0]                      chain_hit;

  assign chain_rq_valid[0]  = 1'b0;
  assign chain_rq_kind[0]   = 1'b0;
  assign chain_rq_entry[0]  = '0;
  assign chain_rq_line[0]   = '0;
  assign chain_rq_string[0] = '0;
  assign chain_wo_valid[0]  = 1'b0;
  assign chain_wo_entry[0]  = '0;
  assign chain_wo_rfo[0]    = 1'b0;
  assign chain_wo_string[0] = '0;
  assign chain_wo_combined[0] = 1'b0;
  assign chain_wo_line[0]   = '0;
  assign chain_wo_data[0]   = '0;
  assign chain_wo_be[0]     = '0;
  assign chain_hit[0]       = 1'b0;

  fse_tracker u_tracker (
    .clk            (clk_core),
    .rst_n          (east_rst_n),
    .scan_en        (scan_en),
    .line_ready     (line_ready),
    .line_bank      (line_bank),
    .line_address   (line_address),
    .line_kind      (line_kind),
    .line_first     (line_first),
    .line_last      (line_last),
    .line_string    (line_string),
    .line_combined  (line_combined),
    .line_data      (line_data),
    .next_valid     (next_valid),
    .next_bank      (next_bank),
    .go             (go),
    .in_valid       (in_valid),
    .in_line        (in_line),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_string      (in_string),
    .in_combined    (in_combined),
    .in_data        (in_data),
    .rq_pend_own    (rq_pend_own),
    .rq_pend_rfo    (rq_pend_rfo),
    .rq_grant       (rq_grant),
    .rq_grant_rfo   (rq_grant_rfo),
    .rq_valid       (chain_rq_valid[COLUMNS]),
    .rq_kind        (chain_rq_kind[COLUMNS]),
    .rq_entry       (chain_rq_entry[COLUMNS]),
    .rq_line        (chain_rq_line[COLUMNS]),
    .rq_string      (chain_rq_string[COLUMNS]),
    .gnt_valid      (gnt_valid),
    .gnt_entry      (gnt_entry),
    .gnt_data       (gnt_data),
    .slot_req       (slot_req),
    .slot_urgent    (slot_urgent),
    .slot_grant     (slot_grant),
    .slot_live      (slot_live),
    .slot_cut       (slot_cut),
    .slot_head      (slot_head),
    .wo_open        (wo_open),
    .wo_valid       (chain_wo_valid[COLUMNS]),
    .wo_entry       (chain_wo_entry[COLUMNS]),
    .wo_rfo         (chain_wo_rfo[COLUMNS]),
    .wo_string      (chain_wo_string[COLUMNS]),
    .wo_combined    (chain_wo_combined[COLUMNS]),
    .wo_line        (chain_wo_line[COLUMNS]),
    .wo_data        (chain_wo_data[COLUMNS]),
    .wo_be          (chain_wo_be[COLUMNS]),
    .rel_valid      (rel_valid),
    .rel_entry      (rel_entry),
    .written_valid  (written_valid),
    .written_string (written_string),
    .written_combined (written_combined),
    .l2_req_valid   (l2_req_valid),
    .l2_req_kind    (l2_req_kind),
    .l2_req_tag     (l2_req_tag),
    .l2_req_line    (l2_req_line),
    .l2_req_credit  (l2_req_credit),
    .l2_gnt_valid   (l2_gnt_valid),
    .l2_gnt_tag     (l2_gnt_tag),
    .l2_gnt_data    (l2_gnt_data),
    .l2_gnt_credit  (l2_gnt_credit),
    .l2_wr_valid    (l2_wr_valid),
    .l2_wr_line     (l2_wr_line),
    .l2_wr_data     (l2_wr_data),
    .l2_wr_be       (l2_wr_be),
    .l2_wr_credit   (l2_wr_credit)
  );

  // ==========================================================================
  // Snoop
  // ==========================================================================

  logic                 snoop_valid;
  logic [LINE_BITS-1:0] snoop_line;

  fse_snoop u_snoop (
    .clk           (clk_core),
    .rst_n         (east_rst_n),
    .snp_valid     (snp_valid),
    .snp_addr      (snp_addr),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_hit   (snp_rsp_hit),
    .snoop_valid   (snoop_valid),
    .snoop_line    (snoop_line),
    .hit           (chain_hit[COLUMNS])
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  // Column c holds bank c at row 0 (upper) and bank c + COLUMNS at row 1
  logic [COLUMNS-1:0]                                     column_clk;
  logic [COLUMNS-1:0]                                     column_bank_rst_n;
  logic [COLUMNS-1:0]                                     column_scan_en;
  logic [COLUMNS-1:0][1:0][SCAN_CHAINS_BANK-1:0]          column_scan_out;
  logic [COLUMNS-1:0][1:0]                                column_rq_pend_own;
  logic [COLUMNS-1:0][1:0]                                column_rq_pend_rfo;
  logic [COLUMNS-1:0][1:0]                                column_slot_req;
  logic [COLUMNS-1:0][1:0]                                column_slot_urgent;
  logic [COLUMNS-1:0][LINE_BITS-1:0]                      column_in_line;
  logic [COLUMNS-1:0]                                     column_in_kind;
  logic [COLUMNS-1:0][5:0]                                column_in_first;
  logic [COLUMNS-1:0][5:0]                                column_in_last;
  logic [COLUMNS-1:0][SLOT_BITS-1:0]                      column_in_string;
  logic [COLUMNS-1:0]                                     column_in_combined;
  logic [COLUMNS-1:0][DATA_BITS-1:0]                      column_in_data;
  logic [COLUMNS-1:0]                                     column_rq_grant_rfo;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0]                     column_gnt_entry;
  logic [COLUMNS-1:0][DATA_BITS-1:0]                      column_gnt_data;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0]                     column_rel_entry;
  logic [COLUMNS-1:0][STRING_SLOTS-1:0]                   column_wo_open;
  logic [COLUMNS-1:0]                                     column_snp_valid;
  logic [COLUMNS-1:0][LINE_BITS-1:0]                      column_snp_line;
  logic [COLUMNS-1:0][1:0][SCAN_CHAINS_BANK-1:0]          bank_scan_in;
  logic [COLUMNS-1:0][1:0][SCAN_CHAINS_BANK-1:0]          bank_scan_out;
  logic [COLUMNS-1:0][1:0]                                bank_in_valid;
  logic [COLUMNS-1:0][1:0]                                bank_rq_pend_own;
  logic [COLUMNS-1:0][1:0]                                bank_rq_pend_rfo;
  logic [COLUMNS-1:0][1:0]                                bank_rq_grant;
  logic [COLUMNS-1:0][1:0]                                bank_rq_valid;
  logic [COLUMNS-1:0][1:0]                                bank_rq_kind;
  logic [COLUMNS-1:0][1:0][ENTRY_BITS-1:0]                bank_rq_entry;
  logic [COLUMNS-1:0][1:0][LINE_BITS-1:0]                 bank_rq_line;
  logic [COLUMNS-1:0][1:0][SLOT_BITS-1:0]                 bank_rq_string;
  logic [COLUMNS-1:0][1:0]                                bank_gnt_valid;
  logic [COLUMNS-1:0][1:0]                                bank_slot_req;
  logic [COLUMNS-1:0][1:0]                                bank_slot_urgent;
  logic [COLUMNS-1:0][1:0]                                bank_slot_grant;
  logic [COLUMNS-1:0][1:0]                                bank_wo_valid;
  logic [COLUMNS-1:0][1:0][ENTRY_BITS-1:0]                bank_wo_entry;
  logic [COLUMNS-1:0][1:0]                                bank_wo_rfo;
  logic [COLUMNS-1:0][1:0][SLOT_BITS-1:0]                 bank_wo_string;
  logic [COLUMNS-1:0][1:0]                                bank_wo_combined;
  logic [COLUMNS-1:0][1:0][LINE_BITS-1:0]                 bank_wo_line;
  logic [COLUMNS-1:0][1:0][DATA_BITS-1:0]                 bank_wo_data;
  logic [COLUMNS-1:0][1:0][BYTES-1:0]                     bank_wo_be;
  logic [COLUMNS-1:0][1:0]                                bank_rel_valid;
  logic [COLUMNS-1:0][1:0]                                bank_snp_hit;
  logic [BANKS*SCAN_CHAINS_BANK-1:0]                      bank_chain_out;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    assign rq_pend_own[column]           = column_rq_pend_own[column][0];
    assign rq_pend_own[column + COLUMNS] = column_rq_pend_own[column][1];
    assign rq_pend_rfo[column]           = column_rq_pend_rfo[column][0];
    assign rq_pend_rfo[column + COLUMNS] = column_rq_pend_rfo[column][1];
    assign slot_req[column]              = column_slot_req[column][0];
    assign slot_req[column + COLUMNS]    = column_slot_req[column][1];
    assign slot_urgent[column]           = column_slot_urgent[column][0];
    assign slot_urgent[column + COLUMNS] = column_slot_urgent[column][1];

    assign bank_chain_out[column*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]             = column_scan_out[column][0];
    assign bank_chain_out[(column + COLUMNS)*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK] = column_scan_out[column][1];
  end

  // The top's own chains are stitched after placement. Until then they pass
  // straight through.
  assign scan_out[SCAN_CHAINS-1:BANKS*SCAN_CHAINS_BANK] = scan_in[SCAN_CHAINS-1:BANKS*SCAN_CHAINS_BANK];

  // Partition chain stages at the west edge
  // Each partition chain passes one register on its way in and one on its way
  // out, so that the chain crosses the spine in a whole cycle of tclk and the
  // ports see only a register. They carry no function and have no reset.
  logic [BANKS*SCAN_CHAINS_BANK-1:0] scan_in_stage;
  logic [BANKS*SCAN_CHAINS_BANK-1:0] scan_out_stage;

  always_ff @(posedge clk_core) begin
    scan_in_stage  <= scan_in[BANKS*SCAN_CHAINS_BANK-1:0];
    scan_out_stage <= bank_chain_out;
  end

  assign scan_out[BANKS*SCAN_CHAINS_BANK-1:0] = scan_out_stage;

  fse_spine_stage u_spine0 (
    .clk               (clk_core),
    .rst_n             (column_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           ({scan_in_stage[4*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK], scan_in_stage[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]}),
    .scan_out          (column_scan_out[0]),
    .in_valid          ({in_valid[4], in_valid[0]}),
    .in_line           (in_line),
    .in_kind           (in_kind),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_string         (in_string),
    .in_combined       (in_combined),
    .in_data           (in_data),
    .rq_grant          ({rq_grant[4], rq_grant[0]}),
    .rq_grant_rfo      (rq_grant_rfo),
    .gnt_valid         ({gnt_valid[4], gnt_valid[0]}),
    .gnt_entry         (gnt_entry),
    .gnt_data          (gnt_data),
    .slot_grant        ({slot_grant[4], slot_grant[0]}),
    .wo_open           (wo_open),
    .rel_valid         ({rel_valid[4], rel_valid[0]}),
    .rel_entry         (rel_entry),
    .snp_valid         (snoop_valid),
    .snp_line          (snoop_line),
    .rq_pend_own       (column_rq_pend_own[0]),
    .rq_pend_rfo       (column_rq_pend_rfo[0]),
    .slot_req          (column_slot_req[0]),
    .slot_urgent       (column_slot_urgent[0]),
    .rq_valid_west     (chain_rq_valid[0]),
    .rq_kind_west      (chain_rq_kind[0]),
    .rq_entry_west     (chain_rq_entry[0]),
    .rq_line_west      (chain_rq_line[0]),
    .rq_string_west    (chain_rq_string[0]),
    .rq_valid_east     (chain_rq_valid[1]),
    .rq_kind_east      (chain_rq_kind[1]),
    .rq_entry_east     (chain_rq_entry[1]),
    .rq_line_east      (chain_rq_line[1]),
    .rq_string_east    (chain_rq_string[1]),
    .wo_valid_west     (chain_wo_valid[0]),
    .wo_entry_west     (chain_wo_entry[0]),
    .wo_rfo_west       (chain_wo_rfo[0]),
    .wo_string_west    (chain_wo_string[0]),
    .wo_combined_west  (chain_wo_combined[0]),
    .wo_line_west      (chain_wo_line[0]),
    .wo_data_west      (chain_wo_data[0]),
    .wo_be_west        (chain_wo_be[0]),
    .wo_valid_east     (chain_wo_valid[1]),
    .wo_entry_east     (chain_wo_entry[1]),
    .wo_rfo_east       (chain_wo_rfo[1]),
    .wo_string_east    (chain_wo_string[1]),
    .wo_combined_east  (chain_wo_combined[1]),
    .wo_line_east      (chain_wo_line[1]),
    .wo_data_east      (chain_wo_data[1]),
    .wo_be_east        (chain_wo_be[1]),
    .hit_west          (chain_hit[0]),
    .hit_east          (chain_hit[1]),
    .bank_clk          (column_clk[0]),
    .bank_rst_n        (column_bank_rst_n[0]),
    .bank_scan_en      (column_scan_en[0]),
    .bank_scan_in      (bank_scan_in[0]),
    .bank_scan_out     (bank_scan_out[0]),
    .bank_in_valid     (bank_in_valid[0]),
    .bank_in_line      (column_in_line[0]),
    .bank_in_kind      (column_in_kind[0]),
    .bank_in_first     (column_in_first[0]),
    .bank_in_last      (column_in_last[0]),
    .bank_in_string    (column_in_string[0]),
    .bank_in_combined  (column_in_combined[0]),
    .bank_in_data      (column_in_data[0]),
    .bank_rq_pend_own  (bank_rq_pend_own[0]),
    .bank_rq_pend_rfo  (bank_rq_pend_rfo[0]),
    .bank_rq_grant     (bank_rq_grant[0]),
    .bank_rq_grant_rfo (column_rq_grant_rfo[0]),
    .bank_rq_valid     (bank_rq_valid[0]),
    .bank_rq_kind      (bank_rq_kind[0]),
    .bank_rq_entry     (bank_rq_entry[0]),
    .bank_rq_line      (bank_rq_line[0]),
    .bank_rq_string    (bank_rq_string[0]),
    .bank_gnt_valid    (bank_gnt_valid[0]),
    .bank_gnt_entry    (column_gnt_entry[0]),
    .bank_gnt_data     (column_gnt_data[0]),
    .bank_slot_req     (bank_slot_req[0]),
    .bank_slot_urgent  (bank_slot_urgent[0]),
    .bank_slot_grant   (bank_slot_grant[0]),
    .bank_wo_open      (column_wo_open[0]),
    .bank_wo_valid     (bank_wo_valid[0]),
    .bank_wo_entry     (bank_wo_entry[0]),
    .bank_wo_rfo       (bank_wo_rfo[0]),
    .bank_wo_string    (bank_wo_string[0]),
    .bank_wo_combined  (bank_wo_combined[0]),
    .bank_wo_line      (bank_wo_line[0]),
    .bank_wo_data      (bank_wo_data[0]),
    .bank_wo_be        (bank_wo_be[0]),
    .bank_rel_valid    (bank_rel_valid[0]),
    .bank_rel_entry    (column_rel_entry[0]),
    .bank_snp_valid    (column_snp_valid[0]),
    .bank_snp_line     (column_snp_line[0]),
    .bank_snp_hit      (bank_snp_hit[0])
  );

  fse_spine_stage u_spine1 (
    .clk               (clk_core),
    .rst_n             (column_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           ({scan_in_stage[5*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK], scan_in_stage[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]}),
    .scan_out          (column_scan_out[1]),
    .in_valid          ({in_valid[5], in_valid[1]}),
    .in_line           (in_line),
    .in_kind           (in_kind),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_string         (in_string),
    .in_combined       (in_combined),
    .in_data           (in_data),
    .rq_grant          ({rq_grant[5], rq_grant[1]}),
    .rq_grant_rfo      (rq_grant_rfo),
    .gnt_valid         ({gnt_valid[5], gnt_valid[1]}),
    .gnt_entry         (gnt_entry),
    .gnt_data          (gnt_data),
    .slot_grant        ({slot_grant[5], slot_grant[1]}),
    .wo_open           (wo_open),
    .rel_valid         ({rel_valid[5], rel_valid[1]}),
    .rel_entry         (rel_entry),
    .snp_valid         (snoop_valid),
    .snp_line          (snoop_line),
    .rq_pend_own       (column_rq_pend_own[1]),
    .rq_pend_rfo       (column_rq_pend_rfo[1]),
    .slot_req          (column_slot_req[1]),
    .slot_urgent       (column_slot_urgent[1]),
    .rq_valid_west     (chain_rq_valid[1]),
    .rq_kind_west      (chain_rq_kind[1]),
    .rq_entry_west     (chain_rq_entry[1]),
    .rq_line_west      (chain_rq_line[1]),
    .rq_string_west    (chain_rq_string[1]),
    .rq_valid_east     (chain_rq_valid[2]),
    .rq_kind_east      (chain_rq_kind[2]),
    .rq_entry_east     (chain_rq_entry[2]),
    .rq_line_east      (chain_rq_line[2]),
    .rq_string_east    (chain_rq_string[2]),
    .wo_valid_west     (chain_wo_valid[1]),
    .wo_entry_west     (chain_wo_entry[1]),
    .wo_rfo_west       (chain_wo_rfo[1]),
    .wo_string_west    (chain_wo_string[1]),
    .wo_combined_west  (chain_wo_combined[1]),
    .wo_line_west      (chain_wo_line[1]),
    .wo_data_west      (chain_wo_data[1]),
    .wo_be_west        (chain_wo_be[1]),
    .wo_valid_east     (chain_wo_valid[2]),
    .wo_entry_east     (chain_wo_entry[2]),
    .wo_rfo_east       (chain_wo_rfo[2]),
    .wo_string_east    (chain_wo_string[2]),
    .wo_combined_east  (chain_wo_combined[2]),
    .wo_line_east      (chain_wo_line[2]),
    .wo_data_east      (chain_wo_data[2]),
    .wo_be_east        (chain_wo_be[2]),
    .hit_west          (chain_hit[1]),
    .hit_east          (chain_hit[2]),
    .bank_clk          (column_clk[1]),
    .bank_rst_n        (column_bank_rst_n[1]),
    .bank_scan_en      (column_scan_en[1]),
    .bank_scan_in      (bank_scan_in[1]),
    .bank_scan_out     (bank_scan_out[1]),
    .bank_in_valid     (bank_in_valid[1]),
    .bank_in_line      (column_in_line[1]),
    .bank_in_kind      (column_in_kind[1]),
    .bank_in_first     (column_in_first[1]),
    .bank_in_last      (column_in_last[1]),
    .bank_in_string    (column_in_string[1]),
    .bank_in_combined  (column_in_combined[1]),
    .bank_in_data      (column_in_data[1]),
    .bank_rq_pend_own  (bank_rq_pend_own[1]),
    .bank_rq_pend_rfo  (bank_rq_pend_rfo[1]),
    .bank_rq_grant     (bank_rq_grant[1]),
    .bank_rq_grant_rfo (column_rq_grant_rfo[1]),
    .bank_rq_valid     (bank_rq_valid[1]),
    .bank_rq_kind      (bank_rq_kind[1]),
    .bank_rq_entry     (bank_rq_entry[1]),
    .bank_rq_line      (bank_rq_line[1]),
    .bank_rq_string    (bank_rq_string[1]),
    .bank_gnt_valid    (bank_gnt_valid[1]),
    .bank_gnt_entry    (column_gnt_entry[1]),
    .bank_gnt_data     (column_gnt_data[1]),
    .bank_slot_req     (bank_slot_req[1]),
    .bank_slot_urgent  (bank_slot_urgent[1]),
    .bank_slot_grant   (bank_slot_grant[1]),
    .bank_wo_open      (column_wo_open[1]),
    .bank_wo_valid     (bank_wo_valid[1]),
    .bank_wo_entry     (bank_wo_entry[1]),
    .bank_wo_rfo       (bank_wo_rfo[1]),
    .bank_wo_string    (bank_wo_string[1]),
    .bank_wo_combined  (bank_wo_combined[1]),
    .bank_wo_line      (bank_wo_line[1]),
    .bank_wo_data      (bank_wo_data[1]),
    .bank_wo_be        (bank_wo_be[1]),
    .bank_rel_valid    (bank_rel_valid[1]),
    .bank_rel_entry    (column_rel_entry[1]),
    .bank_snp_valid    (column_snp_valid[1]),
    .bank_snp_line     (column_snp_line[1]),
    .bank_snp_hit      (bank_snp_hit[1])
  );

  fse_spine_stage u_spine2 (
    .clk               (clk_core),
    .rst_n             (column_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           ({scan_in_stage[6*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK], scan_in_stage[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]}),
    .scan_out          (column_scan_out[2]),
    .in_valid          ({in_valid[6], in_valid[2]}),
    .in_line           (in_line),
    .in_kind           (in_kind),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_string         (in_string),
    .in_combined       (in_combined),
    .in_data           (in_data),
    .rq_grant          ({rq_grant[6], rq_grant[2]}),
    .rq_grant_rfo      (rq_grant_rfo),
    .gnt_valid         ({gnt_valid[6], gnt_valid[2]}),
    .gnt_entry         (gnt_entry),
    .gnt_data          (gnt_data),
    .slot_grant        ({slot_grant[6], slot_grant[2]}),
    .wo_open           (wo_open),
    .rel_valid         ({rel_valid[6], rel_valid[2]}),
    .rel_entry         (rel_entry),
    .snp_valid         (snoop_valid),
    .snp_line          (snoop_line),
    .rq_pend_own       (column_rq_pend_own[2]),
    .rq_pend_rfo       (column_rq_pend_rfo[2]),
    .slot_req          (column_slot_req[2]),
    .slot_urgent       (column_slot_urgent[2]),
    .rq_valid_west     (chain_rq_valid[2]),
    .rq_kind_west      (chain_rq_kind[2]),
    .rq_entry_west     (chain_rq_entry[2]),
    .rq_line_west      (chain_rq_line[2]),
    .rq_string_west    (chain_rq_string[2]),
    .rq_valid_east     (chain_rq_valid[3]),
    .rq_kind_east      (chain_rq_kind[3]),
    .rq_entry_east     (chain_rq_entry[3]),
    .rq_line_east      (chain_rq_line[3]),
    .rq_string_east    (chain_rq_string[3]),
    .wo_valid_west     (chain_wo_valid[2]),
    .wo_entry_west     (chain_wo_entry[2]),
    .wo_rfo_west       (chain_wo_rfo[2]),
    .wo_string_west    (chain_wo_string[2]),
    .wo_combined_west  (chain_wo_combined[2]),
    .wo_line_west      (chain_wo_line[2]),
    .wo_data_west      (chain_wo_data[2]),
    .wo_be_west        (chain_wo_be[2]),
    .wo_valid_east     (chain_wo_valid[3]),
    .wo_entry_east     (chain_wo_entry[3]),
    .wo_rfo_east       (chain_wo_rfo[3]),
    .wo_string_east    (chain_wo_string[3]),
    .wo_combined_east  (chain_wo_combined[3]),
    .wo_line_east      (chain_wo_line[3]),
    .wo_data_east      (chain_wo_data[3]),
    .wo_be_east        (chain_wo_be[3]),
    .hit_west          (chain_hit[2]),
    .hit_east          (chain_hit[3]),
    .bank_clk          (column_clk[2]),
    .bank_rst_n        (column_bank_rst_n[2]),
    .bank_scan_en      (column_scan_en[2]),
    .bank_scan_in      (bank_scan_in[2]),
    .bank_scan_out     (bank_scan_out[2]),
    .bank_in_valid     (bank_in_valid[2]),
    .bank_in_line      (column_in_line[2]),
    .bank_in_kind      (column_in_kind[2]),
    .bank_in_first     (column_in_first[2]),
    .bank_in_last      (column_in_last[2]),
    .bank_in_string    (column_in_string[2]),
    .bank_in_combined  (column_in_combined[2]),
    .bank_in_data      (column_in_data[2]),
    .bank_rq_pend_own  (bank_rq_pend_own[2]),
    .bank_rq_pend_rfo  (bank_rq_pend_rfo[2]),
    .bank_rq_grant     (bank_rq_grant[2]),
    .bank_rq_grant_rfo (column_rq_grant_rfo[2]),
    .bank_rq_valid     (bank_rq_valid[2]),
    .bank_rq_kind      (bank_rq_kind[2]),
    .bank_rq_entry     (bank_rq_entry[2]),
    .bank_rq_line      (bank_rq_line[2]),
    .bank_rq_string    (bank_rq_string[2]),
    .bank_gnt_valid    (bank_gnt_valid[2]),
    .bank_gnt_entry    (column_gnt_entry[2]),
    .bank_gnt_data     (column_gnt_data[2]),
    .bank_slot_req     (bank_slot_req[2]),
    .bank_slot_urgent  (bank_slot_urgent[2]),
    .bank_slot_grant   (bank_slot_grant[2]),
    .bank_wo_open      (column_wo_open[2]),
    .bank_wo_valid     (bank_wo_valid[2]),
    .bank_wo_entry     (bank_wo_entry[2]),
    .bank_wo_rfo       (bank_wo_rfo[2]),
    .bank_wo_string    (bank_wo_string[2]),
    .bank_wo_combined  (bank_wo_combined[2]),
    .bank_wo_line      (bank_wo_line[2]),
    .bank_wo_data      (bank_wo_data[2]),
    .bank_wo_be        (bank_wo_be[2]),
    .bank_rel_valid    (bank_rel_valid[2]),
    .bank_rel_entry    (column_rel_entry[2]),
    .bank_snp_valid    (column_snp_valid[2]),
    .bank_snp_line     (column_snp_line[2]),
    .bank_snp_hit      (bank_snp_hit[2])
  );

  fse_spine_stage u_spine3 (
    .clk               (clk_core),
    .rst_n             (column_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           ({scan_in_stage[7*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK], scan_in_stage[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]}),
    .scan_out          (column_scan_out[3]),
    .in_valid          ({in_valid[7], in_valid[3]}),
    .in_line           (in_line),
    .in_kind           (in_kind),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_string         (in_string),
    .in_combined       (in_combined),
    .in_data           (in_data),
    .rq_grant          ({rq_grant[7], rq_grant[3]}),
    .rq_grant_rfo      (rq_grant_rfo),
    .gnt_valid         ({gnt_valid[7], gnt_valid[3]}),
    .gnt_entry         (gnt_entry),
    .gnt_data          (gnt_data),
    .slot_grant        ({slot_grant[7], slot_grant[3]}),
    .wo_open           (wo_open),
    .rel_valid         ({rel_valid[7], rel_valid[3]}),
    .rel_entry         (rel_entry),
    .snp_valid         (snoop_valid),
    .snp_line          (snoop_line),
    .rq_pend_own       (column_rq_pend_own[3]),
    .rq_pend_rfo       (column_rq_pend_rfo[3]),
    .slot_req          (column_slot_req[3]),
    .slot_urgent       (column_slot_urgent[3]),
    .rq_valid_west     (chain_rq_valid[3]),
    .rq_kind_west      (chain_rq_kind[3]),
    .rq_entry_west     (chain_rq_entry[3]),
    .rq_line_west      (chain_rq_line[3]),
    .rq_string_west    (chain_rq_string[3]),
    .rq_valid_east     (chain_rq_valid[4]),
    .rq_kind_east      (chain_rq_kind[4]),
    .rq_entry_east     (chain_rq_entry[4]),
    .rq_line_east      (chain_rq_line[4]),
    .rq_string_east    (chain_rq_string[4]),
    .wo_valid_west     (chain_wo_valid[3]),
    .wo_entry_west     (chain_wo_entry[3]),
    .wo_rfo_west       (chain_wo_rfo[3]),
    .wo_string_west    (chain_wo_string[3]),
    .wo_combined_west  (chain_wo_combined[3]),
    .wo_line_west      (chain_wo_line[3]),
    .wo_data_west      (chain_wo_data[3]),
    .wo_be_west        (chain_wo_be[3]),
    .wo_valid_east     (chain_wo_valid[4]),
    .wo_entry_east     (chain_wo_entry[4]),
    .wo_rfo_east       (chain_wo_rfo[4]),
    .wo_string_east    (chain_wo_string[4]),
    .wo_combined_east  (chain_wo_combined[4]),
    .wo_line_east      (chain_wo_line[4]),
    .wo_data_east      (chain_wo_data[4]),
    .wo_be_east        (chain_wo_be[4]),
    .hit_west          (chain_hit[3]),
    .hit_east          (chain_hit[4]),
    .bank_clk          (column_clk[3]),
    .bank_rst_n        (column_bank_rst_n[3]),
    .bank_scan_en      (column_scan_en[3]),
    .bank_scan_in      (bank_scan_in[3]),
    .bank_scan_out     (bank_scan_out[3]),
    .bank_in_valid     (bank_in_valid[3]),
    .bank_in_line      (column_in_line[3]),
    .bank_in_kind      (column_in_kind[3]),
    .bank_in_first     (column_in_first[3]),
    .bank_in_last      (column_in_last[3]),
    .bank_in_string    (column_in_string[3]),
    .bank_in_combined  (column_in_combined[3]),
    .bank_in_data      (column_in_data[3]),
    .bank_rq_pend_own  (bank_rq_pend_own[3]),
    .bank_rq_pend_rfo  (bank_rq_pend_rfo[3]),
    .bank_rq_grant     (bank_rq_grant[3]),
    .bank_rq_grant_rfo (column_rq_grant_rfo[3]),
    .bank_rq_valid     (bank_rq_valid[3]),
    .bank_rq_kind      (bank_rq_kind[3]),
    .bank_rq_entry     (bank_rq_entry[3]),
    .bank_rq_line      (bank_rq_line[3]),
    .bank_rq_string    (bank_rq_string[3]),
    .bank_gnt_valid    (bank_gnt_valid[3]),
    .bank_gnt_entry    (column_gnt_entry[3]),
    .bank_gnt_data     (column_gnt_data[3]),
    .bank_slot_req     (bank_slot_req[3]),
    .bank_slot_urgent  (bank_slot_urgent[3]),
    .bank_slot_grant   (bank_slot_grant[3]),
    .bank_wo_open      (column_wo_open[3]),
    .bank_wo_valid     (bank_wo_valid[3]),
    .bank_wo_entry     (bank_wo_entry[3]),
    .bank_wo_rfo       (bank_wo_rfo[3]),
    .bank_wo_string    (bank_wo_string[3]),
    .bank_wo_combined  (bank_wo_combined[3]),
    .bank_wo_line      (bank_wo_line[3]),
    .bank_wo_data      (bank_wo_data[3]),
    .bank_wo_be        (bank_wo_be[3]),
    .bank_rel_valid    (bank_rel_valid[3]),
    .bank_rel_entry    (column_rel_entry[3]),
    .bank_snp_valid    (column_snp_valid[3]),
    .bank_snp_line     (column_snp_line[3]),
    .bank_snp_hit      (bank_snp_hit[3])
  );
  // ==========================================================================
  // Banks
  // ==========================================================================

  fse_bank u_bank0 (
    .clk          (column_clk[0]),
    .rst_n        (column_bank_rst_n[0]),
    .scan_en      (column_scan_en[0]),
    .scan_in      (bank_scan_in[0][0]),
    .scan_out     (bank_scan_out[0][0]),
    .in_valid     (bank_in_valid[0][0]),
    .in_line      (column_in_line[0]),
    .in_kind      (column_in_kind[0]),
    .in_first     (column_in_first[0]),
    .in_last      (column_in_last[0]),
    .in_string    (column_in_string[0]),
    .in_combined  (column_in_combined[0]),
    .in_data      (column_in_data[0]),
    .rq_pend_own  (bank_rq_pend_own[0][0]),
    .rq_pend_rfo  (bank_rq_pend_rfo[0][0]),
    .rq_grant     (bank_rq_grant[0][0]),
    .rq_grant_rfo (column_rq_grant_rfo[0]),
    .rq_valid     (bank_rq_valid[0][0]),
    .rq_kind      (bank_rq_kind[0][0]),
    .rq_entry     (bank_rq_entry[0][0]),
    .rq_line      (bank_rq_line[0][0]),
    .rq_string    (bank_rq_string[0][0]),
    .gnt_valid    (bank_gnt_valid[0][0]),
    .gnt_entry    (column_gnt_entry[0]),
    .gnt_data     (column_gnt_data[0]),
    .slot_req     (bank_slot_req[0][0]),
    .slot_urgent  (bank_slot_urgent[0][0]),
    .slot_grant   (bank_slot_grant[0][0]),
    .wo_open      (column_wo_open[0]),
    .wo_valid     (bank_wo_valid[0][0]),
    .wo_entry     (bank_wo_entry[0][0]),
    .wo_rfo       (bank_wo_rfo[0][0]),
    .wo_string    (bank_wo_string[0][0]),
    .wo_combined  (bank_wo_combined[0][0]),
    .wo_line      (bank_wo_line[0][0]),
    .wo_data      (bank_wo_data[0][0]),
    .wo_be        (bank_wo_be[0][0]),
    .rel_valid    (bank_rel_valid[0][0]),
    .rel_entry    (column_rel_entry[0]),
    .snp_valid    (column_snp_valid[0]),
    .snp_line     (column_snp_line[0]),
    .snp_hit      (bank_snp_hit[0][0])
  );

  fse_bank u_bank1 (
    .clk          (column_clk[1]),
    .rst_n        (column_bank_rst_n[1]),
    .scan_en      (column_scan_en[1]),
    .scan_in      (bank_scan_in[1][0]),
    .scan_out     (bank_scan_out[1][0]),
    .in_valid     (bank_in_valid[1][0]),
    .in_line      (column_in_line[1]),
    .in_kind      (column_in_kind[1]),
    .in_first     (column_in_first[1]),
    .in_last      (column_in_last[1]),
    .in_string    (column_in_string[1]),
    .in_combined  (column_in_combined[1]),
    .in_data      (column_in_data[1]),
    .rq_pend_own  (bank_rq_pend_own[1][0]),
    .rq_pend_rfo  (bank_rq_pend_rfo[1][0]),
    .rq_grant     (bank_rq_grant[1][0]),
    .rq_grant_rfo (column_rq_grant_rfo[1]),
    .rq_valid     (bank_rq_valid[1][0]),
    .rq_kind      (bank_rq_kind[1][0]),
    .rq_entry     (bank_rq_entry[1][0]),
    .rq_line      (bank_rq_line[1][0]),
    .rq_string    (bank_rq_string[1][0]),
    .gnt_valid    (bank_gnt_valid[1][0]),
    .gnt_entry    (column_gnt_entry[1]),
    .gnt_data     (column_gnt_data[1]),
    .slot_req     (bank_slot_req[1][0]),
    .slot_urgent  (bank_slot_urgent[1][0]),
    .slot_grant   (bank_slot_grant[1][0]),
    .wo_open      (column_wo_open[1]),
    .wo_valid     (bank_wo_valid[1][0]),
    .wo_entry     (bank_wo_entry[1][0]),
    .wo_rfo       (bank_wo_rfo[1][0]),
    .wo_string    (bank_wo_string[1][0]),
    .wo_combined  (bank_wo_combined[1][0]),
    .wo_line      (bank_wo_line[1][0]),
    .wo_data      (bank_wo_data[1][0]),
    .wo_be        (bank_wo_be[1][0]),
    .rel_valid    (bank_rel_valid[1][0]),
    .rel_entry    (column_rel_entry[1]),
    .snp_valid    (column_snp_valid[1]),
    .snp_line     (column_snp_line[1]),
    .snp_hit      (bank_snp_hit[1][0])
  );

  fse_bank u_bank2 (
    .clk          (column_clk[2]),
    .rst_n        (column_bank_rst_n[2]),
    .scan_en      (column_scan_en[2]),
    .scan_in      (bank_scan_in[2][0]),
    .scan_out     (bank_scan_out[2][0]),
    .in_valid     (bank_in_valid[2][0]),
    .in_line      (column_in_line[2]),
    .in_kind      (column_in_kind[2]),
    .in_first     (column_in_first[2]),
    .in_last      (column_in_last[2]),
    .in_string    (column_in_string[2]),
    .in_combined  (column_in_combined[2]),
    .in_data      (column_in_data[2]),
    .rq_pend_own  (bank_rq_pend_own[2][0]),
    .rq_pend_rfo  (bank_rq_pend_rfo[2][0]),
    .rq_grant     (bank_rq_grant[2][0]),
    .rq_grant_rfo (column_rq_grant_rfo[2]),
    .rq_valid     (bank_rq_valid[2][0]),
    .rq_kind      (bank_rq_kind[2][0]),
    .rq_entry     (bank_rq_entry[2][0]),
    .rq_line      (bank_rq_line[2][0]),
    .rq_string    (bank_rq_string[2][0]),
    .gnt_valid    (bank_gnt_valid[2][0]),
    .gnt_entry    (column_gnt_entry[2]),
    .gnt_data     (column_gnt_data[2]),
    .slot_req     (bank_slot_req[2][0]),
    .slot_urgent  (bank_slot_urgent[2][0]),
    .slot_grant   (bank_slot_grant[2][0]),
    .wo_open      (column_wo_open[2]),
    .wo_valid     (bank_wo_valid[2][0]),
    .wo_entry     (bank_wo_entry[2][0]),
    .wo_rfo       (bank_wo_rfo[2][0]),
    .wo_string    (bank_wo_string[2][0]),
    .wo_combined  (bank_wo_combined[2][0]),
    .wo_line      (bank_wo_line[2][0]),
    .wo_data      (bank_wo_data[2][0]),
    .wo_be        (bank_wo_be[2][0]),
    .rel_valid    (bank_rel_valid[2][0]),
    .rel_entry    (column_rel_entry[2]),
    .snp_valid    (column_snp_valid[2]),
    .snp_line     (column_snp_line[2]),
    .snp_hit      (bank_snp_hit[2][0])
  );

  fse_bank u_bank3 (
    .clk          (column_clk[3]),
    .rst_n        (column_bank_rst_n[3]),
    .scan_en      (column_scan_en[3]),
    .scan_in      (bank_scan_in[3][0]),
    .scan_out     (bank_scan_out[3][0]),
    .in_valid     (bank_in_valid[3][0]),
    .in_line      (column_in_line[3]),
    .in_kind      (column_in_kind[3]),
    .in_first     (column_in_first[3]),
    .in_last      (column_in_last[3]),
    .in_string    (column_in_string[3]),
    .in_combined  (column_in_combined[3]),
    .in_data      (column_in_data[3]),
    .rq_pend_own  (bank_rq_pend_own[3][0]),
    .rq_pend_rfo  (bank_rq_pend_rfo[3][0]),
    .rq_grant     (bank_rq_grant[3][0]),
    .rq_grant_rfo (column_rq_grant_rfo[3]),
    .rq_valid     (bank_rq_valid[3][0]),
    .rq_kind      (bank_rq_kind[3][0]),
    .rq_entry     (bank_rq_entry[3][0]),
    .rq_line      (bank_rq_line[3][0]),
    .rq_string    (bank_rq_string[3][0]),
    .gnt_valid    (bank_gnt_valid[3][0]),
    .gnt_entry    (column_gnt_entry[3]),
    .gnt_data     (column_gnt_data[3]),
    .slot_req     (bank_slot_req[3][0]),
    .slot_urgent  (bank_slot_urgent[3][0]),
    .slot_grant   (bank_slot_grant[3][0]),
    .wo_open      (column_wo_open[3]),
    .wo_valid     (bank_wo_valid[3][0]),
    .wo_entry     (bank_wo_entry[3][0]),
    .wo_rfo       (bank_wo_rfo[3][0]),
    .wo_string    (bank_wo_string[3][0]),
    .wo_combined  (bank_wo_combined[3][0]),
    .wo_line      (bank_wo_line[3][0]),
    .wo_data      (bank_wo_data[3][0]),
    .wo_be        (bank_wo_be[3][0]),
    .rel_valid    (bank_rel_valid[3][0]),
    .rel_entry    (column_rel_entry[3]),
    .snp_valid    (column_snp_valid[3]),
    .snp_line     (column_snp_line[3]),
    .snp_hit      (bank_snp_hit[3][0])
  );

  fse_bank u_bank4 (
    .clk          (column_clk[0]),
    .rst_n        (column_bank_rst_n[0]),
    .scan_en      (column_scan_en[0]),
    .scan_in      (bank_scan_in[0][1]),
    .scan_out     (bank_scan_out[0][1]),
    .in_valid     (bank_in_valid[0][1]),
    .in_line      (column_in_line[0]),
    .in_kind      (column_in_kind[0]),
    .in_first     (column_in_first[0]),
    .in_last      (column_in_last[0]),
    .in_string    (column_in_string[0]),
    .in_combined  (column_in_combined[0]),
    .in_data      (column_in_data[0]),
    .rq_pend_own  (bank_rq_pend_own[0][1]),
    .rq_pend_rfo  (bank_rq_pend_rfo[0][1]),
    .rq_grant     (bank_rq_grant[0][1]),
    .rq_grant_rfo (column_rq_grant_rfo[0]),
    .rq_valid     (bank_rq_valid[0][1]),
    .rq_kind      (bank_rq_kind[0][1]),
    .rq_entry     (bank_rq_entry[0][1]),
    .rq_line      (bank_rq_line[0][1]),
    .rq_string    (bank_rq_string[0][1]),
    .gnt_valid    (bank_gnt_valid[0][1]),
    .gnt_entry    (column_gnt_entry[0]),
    .gnt_data     (column_gnt_data[0]),
    .slot_req     (bank_slot_req[0][1]),
    .slot_urgent  (bank_slot_urgent[0][1]),
    .slot_grant   (bank_slot_grant[0][1]),
    .wo_open      (column_wo_open[0]),
    .wo_valid     (bank_wo_valid[0][1]),
    .wo_entry     (bank_wo_entry[0][1]),
    .wo_rfo       (bank_wo_rfo[0][1]),
    .wo_string    (bank_wo_string[0][1]),
    .wo_combined  (bank_wo_combined[0][1]),
    .wo_line      (bank_wo_line[0][1]),
    .wo_data      (bank_wo_data[0][1]),
    .wo_be        (bank_wo_be[0][1]),
    .rel_valid    (bank_rel_valid[0][1]),
    .rel_entry    (column_rel_entry[0]),
    .snp_valid    (column_snp_valid[0]),
    .snp_line     (column_snp_line[0]),
    .snp_hit      (bank_snp_hit[0][1])
  );

  fse_bank u_bank5 (
    .clk          (column_clk[1]),
    .rst_n        (column_bank_rst_n[1]),
    .scan_en      (column_scan_en[1]),
    .scan_in      (bank_scan_in[1][1]),
    .scan_out     (bank_scan_out[1][1]),
    .in_valid     (bank_in_valid[1][1]),
    .in_line      (column_in_line[1]),
    .in_kind      (column_in_kind[1]),
    .in_first     (column_in_first[1]),
    .in_last      (column_in_last[1]),
    .in_string    (column_in_string[1]),
    .in_combined  (column_in_combined[1]),
    .in_data      (column_in_data[1]),
    .rq_pend_own  (bank_rq_pend_own[1][1]),
    .rq_pend_rfo  (bank_rq_pend_rfo[1][1]),
    .rq_grant     (bank_rq_grant[1][1]),
    .rq_grant_rfo (column_rq_grant_rfo[1]),
    .rq_valid     (bank_rq_valid[1][1]),
    .rq_kind      (bank_rq_kind[1][1]),
    .rq_entry     (bank_rq_entry[1][1]),
    .rq_line      (bank_rq_line[1][1]),
    .rq_string    (bank_rq_string[1][1]),
    .gnt_valid    (bank_gnt_valid[1][1]),
    .gnt_entry    (column_gnt_entry[1]),
    .gnt_data     (column_gnt_data[1]),
    .slot_req     (bank_slot_req[1][1]),
    .slot_urgent  (bank_slot_urgent[1][1]),
    .slot_grant   (bank_slot_grant[1][1]),
    .wo_open      (column_wo_open[1]),
    .wo_valid     (bank_wo_valid[1][1]),
    .wo_entry     (bank_wo_entry[1][1]),
    .wo_rfo       (bank_wo_rfo[1][1]),
    .wo_string    (bank_wo_string[1][1]),
    .wo_combined  (bank_wo_combined[1][1]),
    .wo_line      (bank_wo_line[1][1]),
    .wo_data      (bank_wo_data[1][1]),
    .wo_be        (bank_wo_be[1][1]),
    .rel_valid    (bank_rel_valid[1][1]),
    .rel_entry    (column_rel_entry[1]),
    .snp_valid    (column_snp_valid[1]),
    .snp_line     (column_snp_line[1]),
    .snp_hit      (bank_snp_hit[1][1])
  );

  fse_bank u_bank6 (
    .clk          (column_clk[2]),
    .rst_n        (column_bank_rst_n[2]),
    .scan_en      (column_scan_en[2]),
    .scan_in      (bank_scan_in[2][1]),
    .scan_out     (bank_scan_out[2][1]),
    .in_valid     (bank_in_valid[2][1]),
    .in_line      (column_in_line[2]),
    .in_kind      (column_in_kind[2]),
    .in_first     (column_in_first[2]),
    .in_last      (column_in_last[2]),
    .in_string    (column_in_string[2]),
    .in_combined  (column_in_combined[2]),
    .in_data      (column_in_data[2]),
    .rq_pend_own  (bank_rq_pend_own[2][1]),
    .rq_pend_rfo  (bank_rq_pend_rfo[2][1]),
    .rq_grant     (bank_rq_grant[2][1]),
    .rq_grant_rfo (column_rq_grant_rfo[2]),
    .rq_valid     (bank_rq_valid[2][1]),
    .rq_kind      (bank_rq_kind[2][1]),
    .rq_entry     (bank_rq_entry[2][1]),
    .rq_line      (bank_rq_line[2][1]),
    .rq_string    (bank_rq_string[2][1]),
    .gnt_valid    (bank_gnt_valid[2][1]),
    .gnt_entry    (column_gnt_entry[2]),
    .gnt_data     (column_gnt_data[2]),
    .slot_req     (bank_slot_req[2][1]),
    .slot_urgent  (bank_slot_urgent[2][1]),
    .slot_grant   (bank_slot_grant[2][1]),
    .wo_open      (column_wo_open[2]),
    .wo_valid     (bank_wo_valid[2][1]),
    .wo_entry     (bank_wo_entry[2][1]),
    .wo_rfo       (bank_wo_rfo[2][1]),
    .wo_string    (bank_wo_string[2][1]),
    .wo_combined  (bank_wo_combined[2][1]),
    .wo_line      (bank_wo_line[2][1]),
    .wo_data      (bank_wo_data[2][1]),
    .wo_be        (bank_wo_be[2][1]),
    .rel_valid    (bank_rel_valid[2][1]),
    .rel_entry    (column_rel_entry[2]),
    .snp_valid    (column_snp_valid[2]),
    .snp_line     (column_snp_line[2]),
    .snp_hit      (bank_snp_hit[2][1])
  );

  fse_bank u_bank7 (
    .clk          (column_clk[3]),
    .rst_n        (column_bank_rst_n[3]),
    .scan_en      (column_scan_en[3]),
    .scan_in      (bank_scan_in[3][1]),
    .scan_out     (bank_scan_out[3][1]),
    .in_valid     (bank_in_valid[3][1]),
    .in_line      (column_in_line[3]),
    .in_kind      (column_in_kind[3]),
    .in_first     (column_in_first[3]),
    .in_last      (column_in_last[3]),
    .in_string    (column_in_string[3]),
    .in_combined  (column_in_combined[3]),
    .in_data      (column_in_data[3]),
    .rq_pend_own  (bank_rq_pend_own[3][1]),
    .rq_pend_rfo  (bank_rq_pend_rfo[3][1]),
    .rq_grant     (bank_rq_grant[3][1]),
    .rq_grant_rfo (column_rq_grant_rfo[3]),
    .rq_valid     (bank_rq_valid[3][1]),
    .rq_kind      (bank_rq_kind[3][1]),
    .rq_entry     (bank_rq_entry[3][1]),
    .rq_line      (bank_rq_line[3][1]),
    .rq_string    (bank_rq_string[3][1]),
    .gnt_valid    (bank_gnt_valid[3][1]),
    .gnt_entry    (column_gnt_entry[3]),
    .gnt_data     (column_gnt_data[3]),
    .slot_req     (bank_slot_req[3][1]),
    .slot_urgent  (bank_slot_urgent[3][1]),
    .slot_grant   (bank_slot_grant[3][1]),
    .wo_open      (column_wo_open[3]),
    .wo_valid     (bank_wo_valid[3][1]),
    .wo_entry     (bank_wo_entry[3][1]),
    .wo_rfo       (bank_wo_rfo[3][1]),
    .wo_string    (bank_wo_string[3][1]),
    .wo_combined  (bank_wo_combined[3][1]),
    .wo_line      (bank_wo_line[3][1]),
    .wo_data      (bank_wo_data[3][1]),
    .wo_be        (bank_wo_be[3][1]),
    .rel_valid    (bank_rel_valid[3][1]),
    .rel_entry    (column_rel_entry[3]),
    .snp_valid    (column_snp_valid[3]),
    .snp_line     (column_snp_line[3]),
    .snp_hit      (bank_snp_hit[3][1])
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  logic [BANKS-1:0] bank_wo_valid_flat;
  logic [BANKS-1:0] bank_rq_valid_flat;
  bit               reset_seen = 1'b0;
  int               reset_cycles = 0;

  // Registers start unknown or random, and so does the reset pipeline, so
  // the checks wait until this unit's reset has been held for eight cycles
  always @(posedge clk_core) begin
    if (east_rst_n !== 1'b0)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= reset_cycles + 1;
    if (reset_cycles >= 7 && east_rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  assign bank_wo_valid_flat = {bank_wo_valid[3][1], bank_wo_valid[2][1], bank_wo_valid[1][1], bank_wo_valid[0][1],
                               bank_wo_valid[3][0], bank_wo_valid[2][0], bank_wo_valid[1][0], bank_wo_valid[0][0]};
  assign bank_rq_valid_flat = {bank_rq_valid[3][1], bank_rq_valid[2][1], bank_rq_valid[1][1], bank_rq_valid[0][1],
                               bank_rq_valid[3][0], bank_rq_valid[2][0], bank_rq_valid[1][0], bank_rq_valid[0][0]};

  a_one_beat : assert property (@(posedge clk_core) disable iff (!reset_seen || east_rst_n !== 1'b1)
    $onehot0(bank_wo_valid_flat));

  a_one_request : assert property (@(posedge clk_core) disable iff (!reset_seen || east_rst_n !== 1'b1)
    $onehot0(bank_rq_valid_flat));

  a_core_quiet_in_reset : assert property (@(posedge clk_core) disable iff (!reset_seen)
    !west_rst_n |-> !req_ready && !sd_ready);

  a_l2_quiet_in_reset : assert property (@(posedge clk_core) disable iff (!reset_seen)
    !l2_link_ready |-> !l2_req_valid && !l2_wr_valid && !l2_gnt_credit && !snp_rsp_valid);
`endif

endmodule
