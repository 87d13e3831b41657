// ============================================================================
// reset_x_top_tb.sv : reset from unknown state of the top netlist
// ============================================================================

module reset_x_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Reset pulse length and cycles checked after it, in clk cycles
  int reset_cycles = 1;
  int after_cycles = 64;

  // A one-cycle pulse first sampled at edge c keeps the west stage low up to
  // c + 7 (specification, section 2.2), by which every stage has entered reset
  localparam int SETTLED = 8;
  localparam int BEFORE  = 4;

  logic clk   = 1'b0;
  logic tclk  = 1'b0;
  logic rst_n = 1'b1;

  always #0.5 clk  = ~clk;
  always #5.0 tclk = ~tclk;

  // ==========================================================================
  // Netlist with idle inputs
  // ==========================================================================

  fse_top dut (
    .clk            (clk),
    .tclk           (tclk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),

    .req_valid      (1'b0),
    .req_ready      (),
    .req_type       ('0),
    .req_id         ('0),
    .req_page       ('0),
    .req_offset     ('0),
    .req_length     ('0),
    .req_memtype    ('0),
    .req_fault      (1'b0),
    .req_pattern    ('0),
    .req_pattern_len('0),
    .req_src_offset ('0),
    .req_cfg_addr   ('0),
    .req_cfg_data   ('0),

    .sd_valid       (1'b0),
    .sd_ready       (),
    .sd_data        ('0),

    .rsp_valid      (),
    .rsp_id         (),
    .rsp_status     (),
    .rsp_reason     (),
    .rsp_bytes      (),

    .intr_req       (1'b0),
    .intr_ack       (),
    .intr_bytes     (),

    .l2_req_valid   (),
    .l2_req_kind    (),
    .l2_req_tag     (),
    .l2_req_line    (),
    .l2_req_credit  (1'b0),

    .l2_gnt_valid   (1'b0),
    .l2_gnt_tag     ('0),
    .l2_gnt_data    ('0),
    .l2_gnt_credit  (),

    .l2_wr_valid    (),
    .l2_wr_line     (),
    .l2_wr_data     (),
    .l2_wr_be       (),
    .l2_wr_credit   (1'b0),

    .snp_valid      (1'b0),
    .snp_addr       ('0),
    .snp_rsp_valid  (),
    .snp_rsp_hit    (),
    .l2_link_ready  ()
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  `include "reset_x_checks.svh"

  // Every control output, by the interface's port prefixes
  function automatic void check_controls(int cycle);
    known("req_ready",     dut.req_ready,     1, cycle);
    known("sd_ready",      dut.sd_ready,      1, cycle);
    known("rsp_valid",     dut.rsp_valid,     1, cycle);
    known("intr_ack",      dut.intr_ack,      1, cycle);
    known("l2_req_valid",  dut.l2_req_valid,  1, cycle);
    known("l2_gnt_credit", dut.l2_gnt_credit, 1, cycle);
    known("l2_wr_valid",   dut.l2_wr_valid,   1, cycle);
    known("snp_rsp_valid", dut.snp_rsp_valid, 1, cycle);
    known("l2_link_ready", dut.l2_link_ready, 1, cycle);
  endfunction

  function automatic int unknown_controls();
    return $isunknown(dut.req_ready) + $isunknown(dut.sd_ready) + $isunknown(dut.rsp_valid) +
           $isunknown(dut.intr_ack) + $isunknown(dut.l2_req_valid) + $isunknown(dut.l2_gnt_credit) +
           $isunknown(dut.l2_wr_valid) + $isunknown(dut.snp_rsp_valid) + $isunknown(dut.l2_link_ready);
  endfunction

  // Data outputs are don't-care while their valid or acknowledge is low
  function automatic void check_data(int cycle);
    if (dut.rsp_valid === 1'b1) begin
      known("rsp_id",     dut.rsp_id,     $bits(dut.rsp_id),     cycle);
      known("rsp_status", dut.rsp_status, $bits(dut.rsp_status), cycle);
      known("rsp_reason", dut.rsp_reason, $bits(dut.rsp_reason), cycle);
      known("rsp_bytes",  dut.rsp_bytes,  $bits(dut.rsp_bytes),  cycle);
    end
    if (dut.intr_ack === 1'b1) known("intr_bytes", dut.intr_bytes, $bits(dut.intr_bytes), cycle);
    if (dut.l2_req_valid === 1'b1) begin
      known("l2_req_kind", dut.l2_req_kind, $bits(dut.l2_req_kind), cycle);
      known("l2_req_tag",  dut.l2_req_tag,  $bits(dut.l2_req_tag),  cycle);
      known("l2_req_line", dut.l2_req_line, $bits(dut.l2_req_line), cycle);
    end
    if (dut.l2_wr_valid === 1'b1) begin
      known("l2_wr_line", dut.l2_wr_line, $bits(dut.l2_wr_line), cycle);
      known("l2_wr_data", dut.l2_wr_data, $bits(dut.l2_wr_data), cycle);
      known("l2_wr_be",   dut.l2_wr_be,   $bits(dut.l2_wr_be),   cycle);
    end
    if (dut.snp_rsp_valid === 1'b1) known("snp_rsp_hit", dut.snp_rsp_hit, 1, cycle);
  endfunction

  // Nothing is presented, so no pulse or acknowledge may leave
  function automatic void check_idle(int cycle);
    low("rsp_valid",     dut.rsp_valid,     cycle);
    low("intr_ack",      dut.intr_ack,      cycle);
    low("l2_req_valid",  dut.l2_req_valid,  cycle);
    low("l2_gnt_credit", dut.l2_gnt_credit, cycle);
    low("l2_wr_valid",   dut.l2_wr_valid,   cycle);
    low("snp_rsp_valid", dut.snp_rsp_valid, cycle);
  endfunction

  function automatic void report_data(int cycle);
    note_known("rsp_id, rsp_status, rsp_reason, rsp_bytes",
               {dut.rsp_id, dut.rsp_status, dut.rsp_reason, dut.rsp_bytes}, 1024, cycle);
    note_known("intr_bytes",  dut.intr_bytes, $bits(dut.intr_bytes), cycle);
    note_known("l2_req_kind, l2_req_tag, l2_req_line", {dut.l2_req_kind, dut.l2_req_tag, dut.l2_req_line}, 1024, cycle);
    note_known("l2_wr_line",  dut.l2_wr_line, $bits(dut.l2_wr_line), cycle);
    note_known("l2_wr_data",  dut.l2_wr_data, $bits(dut.l2_wr_data), cycle);
    note_known("l2_wr_be",    dut.l2_wr_be,   $bits(dut.l2_wr_be),   cycle);
    note_known("snp_rsp_hit", dut.snp_rsp_hit, 1, cycle);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cycle;
    int last;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    last = reset_cycles + 7 + after_cycles;
    $display("reset X of fse_top: rst_n low for %0d cycles, checked from c+%0d to c+%0d", reset_cycles,
             SETTLED, last);

    // Unknown state runs a few cycles before the reset
    repeat (BEFORE) @(negedge clk);
    start_check(unknown_controls(), 9);
    rst_n = 1'b0;

    // Cycle c+k follows the k-th edge after edge c, the first to sample rst_n
    // low. The west stage is then low up to c+reset_cycles+6.
    for (cycle = 1; cycle <= last; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle == reset_cycles) rst_n = 1'b1;

      if (cycle <= reset_cycles + 6) begin
        low("req_ready", dut.req_ready, cycle);
        low("sd_ready",  dut.sd_ready,  cycle);
      end
      if (cycle >= 3) begin
        if (cycle <= reset_cycles + 6) low("l2_link_ready", dut.l2_link_ready, cycle);
        if (dut.l2_link_ready !== 1'b1) begin
          low("l2_req_valid",  dut.l2_req_valid,  cycle);
          low("l2_wr_valid",   dut.l2_wr_valid,   cycle);
          low("l2_gnt_credit", dut.l2_gnt_credit, cycle);
        end
      end
      if (cycle >= SETTLED) begin
        check_controls(cycle);
        check_data(cycle);
        check_idle(cycle);
      end
      report_data(cycle);
    end

    // Out of reset at the end
    if (dut.l2_link_ready !== 1'b1) fail("l2_link_ready is not 1 at the end", last);
    if (dut.req_ready !== 1'b1) fail("req_ready is not 1 at the end", last);
    if (dut.sd_ready !== 1'b1) fail("sd_ready is not 1 at the end", last);

    $display("reset X: fse_top: data outputs not listed as known stay unknown, allowed while their qualifier is low");
    summary("fse_top", SETTLED, last);
    $finish;
  end

endmodule
