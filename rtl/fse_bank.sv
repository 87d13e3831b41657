// ============================================================================
// fse_bank.sv : line-buffer bank partition
// ============================================================================

module fse_bank
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    in_valid,
  input  logic [33:0]             in_line,
  input  logic                    in_kind,
  input  logic [5:0]              in_first,
  input  logic [5:0]              in_last,
  input  logic [SLOT_BITS-1:0]    in_string,
  input  logic                    in_combined,
  input  logic [511:0]            in_data,

  output logic                    rq_pend_own,
  output logic                    rq_pend_rfo,
  input  logic                    rq_grant,
  input  logic                    rq_grant_rfo,
  output logic                    rq_valid,
  output logic                    rq_kind,
  output logic [4:0]              rq_entry,
  output logic [33:0]             rq_line,
  output logic [SLOT_BITS-1:0]    rq_string,

  input  logic                    gnt_valid,
  input  logic [4:0]              gnt_entry,
  input  logic [511:0]            gnt_data,

  output logic                    slot_req,
  output logic                    slot_urgent,
  input  logic                    slot_grant,
  input  logic [STRING_SLOTS-1:0] wo_open,
  output logic                    wo_valid,
  output logic [4:0]              wo_entry,
  output logic                    wo_rfo,
  output logic [SLOT_BITS-1:0]    wo_string,
  output logic                    wo_combined,
  output logic [33:0]             wo_line,
  output logic [511:0]            wo_data,
  output logic [63:0]             wo_be,

  input  logic                    rel_valid,
  input  logic [4:0]              rel_entry,

  input  logic                    snp_valid,
  input  logic [33:0]             snp_line,
  output logic                    snp_hit
);

  localparam int BYTE_INDEX_BITS = $clog2(BYTES);
  localparam int BUFFER_BITS     = $clog2(RFO_BUFFERS);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic                          rst_n_q;
  logic                          reset;

  logic                          in_valid_q;
  logic [LINE_BITS-1:0]          in_line_q;
  logic                          in_kind_q;
  logic [BYTE_INDEX_BITS-1:0]    in_first_q;
  logic [BYTE_INDEX_BITS-1:0]    in_last_q;
  logic [SLOT_BITS-1:0]          in_string_q;
  logic                          in_combined_q;
  logic [DATA_BITS-1:0]          in_data_q;

  logic                          rq_grant_q;
  logic                          rq_grant_rfo_q;

  logic                          gnt_valid_q;
  logic [ENTRY_BITS-1:0]         gnt_entry_q;
  logic [DATA_BITS-1:0]          gnt_data_q;

  logic                          slot_grant_q;
  logic [STRING_SLOTS-1:0]       wo_open_q;
  logic                          rel_valid_q;
  logic [ENTRY_BITS-1:0]         rel_entry_q;
  logic                          snp_valid_q;
  logic [LINE_BITS-1:0]          snp_line_q;

  logic                          in_clk;
  logic                          gnt_clk;

  // Local reset stage
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q   <= 1'b0;
      rq_grant_q   <= 1'b0;
      gnt_valid_q  <= 1'b0;
      slot_grant_q <= 1'b0;
      rel_valid_q  <= 1'b0;
      snp_valid_q  <= 1'b0;
      wo_open_q    <= '0;
    end else begin
      in_valid_q   <= in_valid;
      rq_grant_q   <= rq_grant;
      gnt_valid_q  <= gnt_valid;
      slot_grant_q <= slot_grant;
      rel_valid_q  <= rel_valid;
      snp_valid_q  <= snp_valid;
      wo_open_q    <= wo_open;
    end
  end

  // Shared fields taken every cycle
  always_ff @(posedge clk) begin
    rq_grant_rfo_q <= rq_grant_rfo;
    rel_entry_q    <= rel_entry;
    snp_line_q     <= snp_line;
  end

  // The shared line and grant buses are taken only for this bank. The line
  // register then holds its data for both SRAM writes.
  fse_clock_gate u_in_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_out     (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_line_q     <= in_line;
    in_kind_q     <= in_kind;
    in_first_q    <= in_first;
    in_last_q     <= in_last;
    in_string_q   <= in_string;
    in_combined_q <= in_combined;
    in_data_q     <= in_data;
  end

  fse_clock_gate u_gnt_gate (
    .clk_in      (clk),
    .enable      (gnt_valid),
    .test_enable (scan_en),
    .clk_out     (gnt_clk)
  );

  always_ff @(posedge gnt_clk) begin
    gnt_entry_q <= gnt_entry;
    gnt_data_q  <= gnt_data;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]                            new_entry;
  logic                                             new_copy;
  logic [LINES_PER_BANK-1:0]                        new_match;
  logic [LINES_PER_BANK-1:0]                        snoop_match;
  logic [LINES_PER_BANK-1:0]                        entry_valid;
  logic [LINES_PER_BANK-1:0]                        entry_youngest;
  logic [LINES_PER_BANK-1:0][LINE_BITS-1:0]         entry_line;
  logic [LINES_PER_BANK-1:0][BYTE_INDEX_BITS-1:0]   entry_first;
  logic [LINES_PER_BANK-1:0][BYTE_INDEX_BITS-1:0]   entry_last;
  logic [LINES_PER_BANK-1:0]                        entry_kind;
  logic [LINES_PER_BANK-1:0][SLOT_BITS-1:0]         entry_string;
  logic [LINES_PER_BANK-1:0]                        entry_combined;
  logic [LINES_PER_BANK-1:0][BUFFER_BITS-1:0]       entry_buffer;
  logic [BUFFER_BITS-1:0]                           free_buffer;
  logic                                             closed_room;
  logic                                             reserve_closed;
  logic [ENTRY_BITS-1:0]                            slot_entry;

  logic                                             read_enable;
  logic [ENTRY_BITS:0]                              read_address;
  logic                                             sram_enable;
  logic                                             sram_write;
  logic [ENTRY_BITS:0]                              sram_address;
  logic [DATA_BITS/2-1:0]                           sram_write_data;
  logic [DATA_BITS/2-1:0]                           sram_read_data;

  fse_bank_entries u_entries (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid_q),
    .in_line        (in_line_q),
    .in_kind        (in_kind_q),
    .in_first       (in_first_q),
    .in_last        (in_last_q),
    .in_string      (in_string_q),
    .in_combined    (in_combined_q),
    .new_entry      (new_entry),
    .entry_valid    (entry_valid),
    .entry_youngest (entry_youngest),
    .new_copy       (new_copy),
    .new_match      (new_match),
    .snoop_match    (snoop_match),
    .rq_pend_own    (rq_pend_own),
    .rq_pend_rfo    (rq_pend_rfo),
    .rq_grant       (rq_grant_q),
    .rq_grant_rfo   (rq_grant_rfo_q),
    .free_buffer    (free_buffer),
    .closed_room    (closed_room),
    .reserve_closed (reserve_closed),
    .rq_valid       (rq_valid),
    .rq_kind        (rq_kind),
    .rq_entry       (rq_entry),
    .rq_line        (rq_line),
    .rq_string      (rq_string),
    .gnt_valid      (gnt_valid_q),
    .gnt_entry      (gnt_entry_q),
    .slot_req       (slot_req),
    .slot_urgent    (slot_urgent),
    .slot_grant     (slot_grant_q),
    .slot_entry     (slot_entry),
    .wo_open        (wo_open_q),
    .rel_valid      (rel_valid_q),
    .rel_entry      (rel_entry_q),
    .entry_line     (entry_line),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .entry_kind     (entry_kind),
    .entry_string   (entry_string),
    .entry_combined (entry_combined),
    .entry_buffer   (entry_buffer)
  );

  fse_bank_compare u_compare (
    .clk            (clk),
    .reset          (reset),
    .entry_line     (entry_line),
    .entry_valid    (entry_valid),
    .entry_youngest (entry_youngest),
    .in_line        (in_line_q),
    .new_copy       (new_copy),
    .new_match      (new_match),
    .snp_valid      (snp_valid_q),
    .snp_line       (snp_line_q),
    .snoop_match    (snoop_match),
    .snp_hit        (snp_hit)
  );

  fse_bank_write u_write (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (in_valid_q),
    .new_entry       (new_entry),
    .in_data         (in_data_q),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data)
  );

  fse_bank_drain u_drain (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .reserve        (rq_grant_q && rq_grant_rfo_q),
    .reserve_closed (reserve_closed),
    .free_buffer    (free_buffer),
    .closed_room    (closed_room),
    .gnt_valid      (gnt_valid_q),
    .gnt_entry      (gnt_entry_q),
    .gnt_data       (gnt_data_q),
    .entry_line     (entry_line),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .entry_kind     (entry_kind),
    .entry_string   (entry_string),
    .entry_combined (entry_combined),
    .entry_buffer   (entry_buffer),
    .slot_grant     (slot_grant_q),
    .slot_entry     (slot_entry),
    .wo_open        (wo_open_q),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .sram_read_data (sram_read_data),
    .wo_valid       (wo_valid),
    .wo_entry       (wo_entry),
    .wo_rfo         (wo_rfo),
    .wo_string      (wo_string),
    .wo_combined    (wo_combined),
    .wo_line        (wo_line),
    .wo_data        (wo_data),
    .wo_be          (wo_be)
  );

  fse_sram u_sram (
    .clk     (clk),
    .ce_in   (sram_enable),
    .we_in   (sram_write),
    .addr_in (sram_address),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data)
  );

endmodule
