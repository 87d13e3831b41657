// ============================================================================
// fse_l2_trace.sv : L2 requests, grants and write-outs by cycle
// ============================================================================

module fse_l2_trace;
  import fse_pkg::*;

  logic clk;
  assign clk = fse_tb.dut.clk;

  // ==========================================================================
  // Port samples
  // ==========================================================================

  // The ports are taken on the rising edge, where the bench takes them, and
  // printed on the falling edge. By then fse_tb.cycle holds that edge's
  // number, which avoids a race with the bench's own increment.
  logic                req_valid;
  logic [TAG_BITS-1:0] req_tag;
  logic                gnt_valid;
  logic [TAG_BITS-1:0] gnt_tag;
  logic                wr_valid;
  int                  window_shown = -1;

  always @(posedge clk) begin
    req_valid <= fse_tb.dut.l2_req_valid === 1'b1;
    req_tag   <= fse_tb.dut.l2_req_tag;
    gnt_valid <= fse_tb.dut.l2_gnt_valid === 1'b1;
    gnt_tag   <= fse_tb.dut.l2_gnt_tag;
    wr_valid  <= fse_tb.dut.l2_wr_valid === 1'b1;
  end

  // ==========================================================================
  // Event lines
  // ==========================================================================

  function automatic string fields(input logic [TAG_BITS-1:0] tag);
    return $sformatf("%0d %0d %0d", tag[TAG_BITS-1 -: SLOT_BITS], tag[ENTRY_BITS +: BANK_BITS],
                     tag[ENTRY_BITS-1:0]);
  endfunction

  always @(negedge clk) begin
    if (req_valid)
      $display("l2req %0d %s", fse_tb.cycle, fields(req_tag));
    if (gnt_valid)
      $display("l2gnt %0d %s", fse_tb.cycle, fields(gnt_tag));
    if (wr_valid)
      $display("l2wr %0d", fse_tb.cycle);
    if (fse_tb.late_window_start >= 0 && fse_tb.late_window_start != window_shown) begin
      window_shown = fse_tb.late_window_start;
      $display("l2window %0d", window_shown);
    end
  end

endmodule
