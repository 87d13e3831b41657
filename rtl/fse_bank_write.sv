// ============================================================================
// fse_bank_write.sv : line write into the SRAM as two words
// ============================================================================

module fse_bank_write
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    in_valid,
  input  logic [ENTRY_BITS-1:0]   new_entry,
  input  logic [DATA_BITS-1:0]    in_data,

  input  logic                    read_enable,
  input  logic [ENTRY_BITS:0]     read_address,

  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [ENTRY_BITS:0]     sram_address,
  output logic [DATA_BITS/2-1:0]  sram_write_data
);

  logic                   second_q;
  logic [ENTRY_BITS-1:0]  entry_q;

  // Second word in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      second_q <= 1'b0;
    end else begin
      second_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_q <= new_entry;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // The input register holds in_data for both cycles, because the tracker
  // never sends this bank lines in consecutive cycles.
  always_comb begin
    sram_enable     = in_valid || second_q || read_enable;
    sram_write      = in_valid || second_q;
    sram_write_data = second_q ? in_data[DATA_BITS-1:DATA_BITS/2] : in_data[DATA_BITS/2-1:0];
    if (in_valid) begin
      sram_address = {new_entry, 1'b0};
    end else if (second_q) begin
      sram_address = {entry_q, 1'b1};
    end else begin
      sram_address = read_address;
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

  a_line_spacing: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    second_q |-> !in_valid);

  a_port_free: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    read_enable |-> !in_valid && !second_q);
`endif

endmodule
