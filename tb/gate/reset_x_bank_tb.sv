// ============================================================================
// reset_x_bank_tb.sv : reset from unknown state of the partition netlist
// ============================================================================

module reset_x_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The top's reset pipeline holds a partition's rst_n low for seven cycles
  // after a one-cycle pulse (specification, section 2.2)
  int reset_cycles = 7;
  int after_cycles = 64;

  // Registered outputs take their reset values one edge after the first
  // edge that samples rst_n low
  localparam int SETTLED = 2;
  localparam int BEFORE  = 4;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Netlist with idle inputs
  // ==========================================================================

  fse_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),

    .in_valid    (1'b0),
    .in_line     ('0),
    .in_kind     (1'b0),
    .in_first    ('0),
    .in_last     ('0),
    .in_string   ('0),
    .in_combined (1'b0),
    .in_data     ('0),

    .rq_pend_own (),
    .rq_pend_rfo (),
    .rq_grant    (1'b0),
    .rq_grant_rfo(1'b0),
    .rq_valid    (),
    .rq_kind     (),
    .rq_entry    (),
    .rq_line     (),

    .gnt_valid   (1'b0),
    .gnt_entry   ('0),
    .gnt_data    ('0),

    .slot_req    (),
    .slot_urgent (),
    .slot_grant  (1'b0),
    .wo_valid    (),
    .wo_entry    (),
    .wo_rfo      (),
    .wo_string   (),
    .wo_combined (),
    .wo_line     (),
    .wo_data     (),
    .wo_be       (),

    .rel_valid   (1'b0),
    .rel_entry   ('0),

    .snp_valid   (1'b0),
    .snp_line    ('0),
    .snp_hit     ()
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  `include "reset_x_checks.svh"

  // Control outputs, and the gated outputs, which are zero unless driven
  function automatic void check_outputs(int cycle);
    known("rq_pend_own", dut.rq_pend_own, 1, cycle);
    known("rq_pend_rfo", dut.rq_pend_rfo, 1, cycle);
    known("slot_req",    dut.slot_req,    1, cycle);
    known("slot_urgent", dut.slot_urgent, 1, cycle);
    known("snp_hit",     dut.snp_hit,     1, cycle);
    known("rq_valid",    dut.rq_valid,    1, cycle);
    known("wo_valid",    dut.wo_valid,    1, cycle);

    if (dut.rq_valid !== 1'b1) begin
      zero("rq_kind",  dut.rq_kind,  $bits(dut.rq_kind),  cycle);
      zero("rq_entry", dut.rq_entry, $bits(dut.rq_entry), cycle);
      zero("rq_line",  dut.rq_line,  $bits(dut.rq_line),  cycle);
    end
    if (dut.wo_valid !== 1'b1) begin
      zero("wo_entry",  dut.wo_entry,  $bits(dut.wo_entry),  cycle);
      zero("wo_rfo",    dut.wo_rfo,    $bits(dut.wo_rfo),    cycle);
      zero("wo_string", dut.wo_string, $bits(dut.wo_string), cycle);
      zero("wo_combined", dut.wo_combined, $bits(dut.wo_combined), cycle);
      zero("wo_line",   dut.wo_line,   $bits(dut.wo_line),   cycle);
      zero("wo_data",   dut.wo_data,   $bits(dut.wo_data),   cycle);
      zero("wo_be",     dut.wo_be,     $bits(dut.wo_be),     cycle);
    end
  endfunction

  function automatic int unknown_controls();
    return $isunknown(dut.rq_pend_own) + $isunknown(dut.rq_pend_rfo) + $isunknown(dut.slot_req) +
           $isunknown(dut.slot_urgent) + $isunknown(dut.snp_hit) + $isunknown(dut.rq_valid) +
           $isunknown(dut.wo_valid);
  endfunction

  // Nothing is presented, so nothing may be offered or driven
  function automatic void check_idle(int cycle);
    low("rq_pend_own", dut.rq_pend_own, cycle);
    low("rq_pend_rfo", dut.rq_pend_rfo, cycle);
    low("slot_req",    dut.slot_req,    cycle);
    low("slot_urgent", dut.slot_urgent, cycle);
    low("snp_hit",     dut.snp_hit,     cycle);
    low("rq_valid",    dut.rq_valid,    cycle);
    low("wo_valid",    dut.wo_valid,    cycle);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cycle;
    int last;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    last = reset_cycles + after_cycles;
    $display("reset X of fse_bank: rst_n low for %0d cycles, checked from c+%0d to c+%0d", reset_cycles,
             SETTLED, last);

    repeat (BEFORE) @(negedge clk);
    start_check(unknown_controls(), 7);
    rst_n = 1'b0;

    // Cycle c+k follows the k-th edge after edge c, the first to sample rst_n low
    for (cycle = 1; cycle <= last; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle == reset_cycles) rst_n = 1'b1;
      if (cycle >= SETTLED) begin
        check_outputs(cycle);
        check_idle(cycle);
      end
    end

    summary("fse_bank", SETTLED, last);
    $finish;
  end

endmodule
