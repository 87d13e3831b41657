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
  input  logic [LINES_PER_BANK-1:0]                 entry_freeing,

  input  logic [LINE_BITS-1:0]                      in_line,
  output logic [LINES_PER_BANK-1:0]                 new_match,

  input  logic                                      snp_valid,
  input  logic [LINE_BITS-1:0]                      snp_line,
  output logic [LINES_PER_BANK-1:0]                 snoop_match,
  output logic                                      snp_hit
);

  // --------------------------------------------------------------------------
  // Allocation compare
  // --------------------------------------------------------------------------

  // A new line links only to the youngest entry of its address. An entry
  // released in this cycle is left out, because its write-out has already
  // left and nothing would ever release the new line.
  always_comb begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      new_match[e] = entry_valid[e]
                     && entry_youngest[e]
                     && !entry_freeing[e]
                     && entry_line[e] == in_line;
    end
  end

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

  // Only the youngest entry of an address can take a new link
  a_new_match_onehot: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    $onehot0(new_match));
`endif

endmodule
