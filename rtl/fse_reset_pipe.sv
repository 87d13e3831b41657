// ============================================================================
// fse_reset_pipe.sv : reset distribution from west edge to east edge
// ============================================================================

module fse_reset_pipe
  import fse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               west_rst_n,
  output logic               west_live_next,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic               east_rst_n
);

  // The west stage stays in reset until the east stage has entered it, so
  // that a one-cycle pulse still clears every part of the engine together.
  localparam logic [2:0] HOLD_CYCLES = 3'(COLUMNS + 1);

  logic       sampled_n;
  logic [2:0] hold;

  // West edge
  always_ff @(posedge clk) begin
    sampled_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!sampled_n)
      hold <= HOLD_CYCLES;
    else if (hold != 3'd0)
      hold <= hold - 3'd1;
  end

  assign west_live_next = sampled_n & (hold == 3'd0);

  always_ff @(posedge clk) begin
    west_rst_n <= west_live_next;
  end

  // One stage a column
  always_ff @(posedge clk) begin
    column_rst_n <= {column_rst_n[COLUMNS-2:0], west_rst_n};
  end

  // East edge
  always_ff @(posedge clk) begin
    east_rst_n <= column_rst_n[COLUMNS-1];
  end

endmodule
