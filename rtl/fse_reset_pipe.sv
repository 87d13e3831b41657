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
  output logic               east_rst_n,
  output logic               link_ready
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

  // The port itself takes the west stage down, so that the core ports are
  // quiet from the cycle after rst_n is first seen low
  assign west_live_next = rst_n & sampled_n & (hold == 3'd0);

  always_ff @(posedge clk) begin
    west_rst_n <= west_live_next;
  end

  // One stage a column
  always_ff @(posedge clk) begin
    column_rst_n <= {column_rst_n[COLUMNS-2:0], west_rst_n};
  end

  // East edge. The west stage crosses the spine in one cycle, so the east
  // edge enters reset one cycle after the west and leaves it after the last
  // column.
  always_ff @(posedge clk) begin
    east_rst_n <= west_rst_n & column_rst_n[COLUMNS-1];
  end

  // Link state, one cycle behind the east stage so that the L2 ports are
  // already quiet in its first low cycle
  always_ff @(posedge clk) begin
    link_ready <= east_rst_n;
  end

endmodule
