// ============================================================================
// fse_bank_compare.sv : snoop and allocation compares against every entry
// ============================================================================

module fse_bank_compare
  import fse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,

  input  logic [LINES_PER_BANK-1:0][LINE_BITS-1:0]  entry_line,
  input  logic [LINES_PER_BANK-1:0]                 entry_valid,
  input  logic [LINES_PER_BANK-1:0]                 entry_youngest,

  input  logic [LINE_BITS-1:0]                      in_line,
  output logic                                      new_copy,
  output logic [LINES_PER_BANK-1:0]                 new_match,

  input  logic                                      snp_valid,
  input  logic [LINE_BITS-1:0]                      snp_line,
  output logic [LINES_PER_BANK-1:0]                 snoop_match,
  output logic                                      snp_hit
);

  // --------------------------------------------------------------------------
  // Allocation compare
  // --------------------------------------------------------------------------

  // Any valid entry of the address makes the new line a younger copy. An
  // entry released in this cycle still counts, which is harmless because a
  // copy's partial write-out is merged by the L2 either way.
  logic [LINES_PER_BANK-1:0] line_match;

  always_comb begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      line_match[e] = entry_valid[e] && entry_line[e] == in_line;
      new_match[e]  = line_match[e] && entry_youngest[e];
    end
  end

  assign new_copy = |line_match;

  // --------------------------------------------------------------------------
  // Snoop compare
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      snoop_match[e] = snp_valid
                     && entry_valid[e]
                     && entry_line[e] == snp_line;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snp_hit <= 1'b0;
    end else begin
      snp_hit <= |snoop_match;
    end
  end

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  int reset_cycles = 0;

  // Registers start unknown or random, and so does the reset pipeline, so
  // the checks wait until this unit's reset has been held for eight cycles
  always @(posedge clk) begin
    if (reset !== 1'b1)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= reset_cycles + 1;
    if (reset_cycles >= 7 && reset === 1'b1)
      reset_seen <= 1'b1;
  end

  // Exactly one entry of an address is the youngest
  a_new_match_onehot: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot0(new_match));

  a_copy_youngest: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    new_copy |-> new_match != '0);
`endif

endmodule
