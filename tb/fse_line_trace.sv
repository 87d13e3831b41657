// ============================================================================
// fse_line_trace.sv : per-line cycle trace of the throughput window
// ============================================================================

module fse_line_trace;
  import fse_pkg::*;

  localparam int STEPS = 7;

  // Entry state codes of the bank
  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] WAITING   = 3'd1;
  localparam logic [2:0] REQUESTED = 3'd2;
  localparam logic [2:0] OWNED     = 3'd3;
  localparam logic [2:0] DRAINING  = 3'd4;

  string step_names[STEPS] = '{
    "dispatch to l2_req_ port",
    "l2_req_ port to l2_gnt_ port",
    "l2_gnt_ port to owned",
    "owned, string not open",
    "open to slot grant",
    "slot grant to entry released",
    "released to entry counted free"
  };

  logic clk;
  assign clk = fse_tb.dut.clk;

  // ==========================================================================
  // Entry states of the eight banks
  // ==========================================================================

  logic [BANKS-1:0][LINES_PER_BANK-1:0][2:0] state;
  logic [BANKS-1:0][LINES_PER_BANK-1:0]      ready;

  for (genvar entry = 0; entry < LINES_PER_BANK; entry++) begin : g_entry
    assign state[0][entry] = fse_tb.dut.u_bank0.u_entries.state_q[entry];
    assign state[1][entry] = fse_tb.dut.u_bank1.u_entries.state_q[entry];
    assign state[2][entry] = fse_tb.dut.u_bank2.u_entries.state_q[entry];
    assign state[3][entry] = fse_tb.dut.u_bank3.u_entries.state_q[entry];
    assign state[4][entry] = fse_tb.dut.u_bank4.u_entries.state_q[entry];
    assign state[5][entry] = fse_tb.dut.u_bank5.u_entries.state_q[entry];
    assign state[6][entry] = fse_tb.dut.u_bank6.u_entries.state_q[entry];
    assign state[7][entry] = fse_tb.dut.u_bank7.u_entries.state_q[entry];
  end

  assign ready[0] = fse_tb.dut.u_bank0.u_entries.ready;
  assign ready[1] = fse_tb.dut.u_bank1.u_entries.ready;
  assign ready[2] = fse_tb.dut.u_bank2.u_entries.ready;
  assign ready[3] = fse_tb.dut.u_bank3.u_entries.ready;
  assign ready[4] = fse_tb.dut.u_bank4.u_entries.ready;
  assign ready[5] = fse_tb.dut.u_bank5.u_entries.ready;
  assign ready[6] = fse_tb.dut.u_bank6.u_entries.ready;
  assign ready[7] = fse_tb.dut.u_bank7.u_entries.ready;

  // ==========================================================================
  // Per-entry time stamps
  // ==========================================================================

  int cycle = 0;
  int dispatch_queue[BANKS][$];
  int stamp_dispatch[BANKS][LINES_PER_BANK];
  int stamp_request[BANKS][LINES_PER_BANK];
  int stamp_grant[BANKS][LINES_PER_BANK];
  int stamp_owned[BANKS][LINES_PER_BANK];
  int stamp_open[BANKS][LINES_PER_BANK];
  int stamp_slot[BANKS][LINES_PER_BANK];
  int stamp_release[BANKS][LINES_PER_BANK];
  int release_queue[BANKS][$];
  int counted_queue[BANKS][$];
  int stamp_bank[BANKS][$];
  int samples[STEPS][$];
  int engine_time[$];

  logic [BANKS-1:0][LINES_PER_BANK-1:0][2:0] state_q;
  logic [BANKS-1:0][LINES_PER_BANK-1:0]      ready_q;

  // Splitter stalls inside the window
  int stall_no_entry;
  int stall_spacing;
  int stall_not_ready;
  int stall_idle;
  int window_lines;

  // Write-out slot decisions inside the window
  int slot_granted;
  int slot_none_requested;
  int slot_blocked;
  int slot_no_credit;
  int slot_hold_only;

  // Request decisions inside the window
  int request_granted;
  int request_none_pending;
  int request_blocked;
  int request_no_credit;

  function automatic bit in_window(input int at);
    int start;
    start = fse_tb.window_start;
    return fse_tb.measure_window && start >= 0 && at >= start && at < start + 2048;
  endfunction

  task automatic close_line(input int bank, input int entry, input int counted);
    int times[STEPS];
    if (!in_window(stamp_dispatch[bank][entry]))
      return;
    times[0] = stamp_request[bank][entry] - stamp_dispatch[bank][entry];
    times[1] = stamp_grant[bank][entry] - stamp_request[bank][entry];
    times[2] = stamp_owned[bank][entry] - stamp_grant[bank][entry];
    times[3] = stamp_open[bank][entry] - stamp_owned[bank][entry];
    times[4] = stamp_slot[bank][entry] - stamp_open[bank][entry];
    times[5] = stamp_release[bank][entry] - stamp_slot[bank][entry];
    times[6] = counted - stamp_release[bank][entry];
    for (int step = 0; step < STEPS; step++)
      samples[step].push_back(times[step]);
    engine_time.push_back(counted - stamp_dispatch[bank][entry] - times[1]);
  endtask

  always @(posedge clk) begin
    int tag_bank;
    int tag_entry;
    cycle++;

    // Dispatch decisions, taken by the banks in order
    if (fse_tb.dut.u_tracker.go)
      dispatch_queue[fse_tb.dut.u_tracker.line_bank].push_back(cycle);

    if (fse_tb.dut.l2_req_valid === 1'b1) begin
      tag_bank  = int'(fse_tb.dut.l2_req_tag[ENTRY_BITS +: BANK_BITS]);
      tag_entry = int'(fse_tb.dut.l2_req_tag[ENTRY_BITS-1:0]);
      stamp_request[tag_bank][tag_entry] = cycle;
    end
    if (fse_tb.dut.l2_gnt_valid === 1'b1) begin
      tag_bank  = int'(fse_tb.dut.l2_gnt_tag[ENTRY_BITS +: BANK_BITS]);
      tag_entry = int'(fse_tb.dut.l2_gnt_tag[ENTRY_BITS-1:0]);
      stamp_grant[tag_bank][tag_entry] = cycle;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      if (fse_tb.dut.u_tracker.rel_valid[bank] === 1'b1)
        counted_queue[bank].push_back(cycle + 2);
      for (int entry = 0; entry < LINES_PER_BANK; entry++) begin
        if (state_q[bank][entry] == FREE && state[bank][entry] == WAITING)
          stamp_dispatch[bank][entry] = dispatch_queue[bank].size() > 0 ? dispatch_queue[bank].pop_front() : cycle;
        if (state_q[bank][entry] == REQUESTED && state[bank][entry] == OWNED)
          stamp_owned[bank][entry] = cycle;
        if (!ready_q[bank][entry] && ready[bank][entry] && state[bank][entry] == OWNED)
          stamp_open[bank][entry] = cycle;
        if (state_q[bank][entry] == OWNED && state[bank][entry] == DRAINING)
          stamp_slot[bank][entry] = cycle;
        if (state_q[bank][entry] == DRAINING && state[bank][entry] == FREE) begin
          stamp_release[bank][entry] = cycle;
          close_line(bank, entry, cycle + 1);
        end
      end
    end

    // Splitter stall classes
    if (in_window(cycle)) begin
      if (fse_tb.dut.u_tracker.go)
        window_lines++;
      else if (fse_tb.dut.u_tracker.line_ready && !fse_tb.dut.u_tracker.has_free[fse_tb.dut.u_tracker.line_bank])
        stall_no_entry++;
      else if (fse_tb.dut.u_tracker.line_ready)
        stall_spacing++;
      else if (fse_tb.dut.u_splitter.busy)
        stall_not_ready++;
      else
        stall_idle++;
      if (fse_tb.dut.u_tracker.request_choice != '0)
        request_granted++;
      else if ((fse_tb.dut.u_tracker.rq_pend_own | fse_tb.dut.u_tracker.rq_pend_rfo) == '0)
        request_none_pending++;
      else if (fse_tb.dut.u_tracker.req_credits == 5'd0)
        request_no_credit++;
      else begin
        request_blocked++;
        $display("trace: cycle %0d no request taken: pending own %b rfo %b, hold %p", cycle,
                 fse_tb.dut.u_tracker.rq_pend_own, fse_tb.dut.u_tracker.rq_pend_rfo, fse_tb.dut.u_tracker.request_hold);
      end
      if (fse_tb.dut.u_tracker.slot_choice != '0)
        slot_granted++;
      else if (fse_tb.dut.u_tracker.slot_req == '0)
        slot_none_requested++;
      else if (fse_tb.dut.u_tracker.wr_credits == 5'd0)
        slot_no_credit++;
      else begin
        slot_blocked++;
        for (int bank = 0; bank < BANKS; bank++) begin
          if (fse_tb.dut.u_tracker.slot_req[bank] && fse_tb.dut.u_tracker.slot_hold[bank] != 3'd0
              && !fse_tb.dut.u_tracker.busy[bank] && !fse_tb.dut.u_tracker.reserved[bank]) begin
            slot_hold_only++;
            break;
          end
        end
      end
    end

    state_q = state;
    ready_q = ready;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string summary(ref int values[$]);
    int sorted[$];
    real total;
    if (values.size() == 0)
      return "no lines";
    sorted = values;
    sorted.sort();
    total = 0.0;
    foreach (sorted[index])
      total += sorted[index];
    return $sformatf("%5.1f / %3d / %3d / %4d", total / sorted.size(), sorted[0], sorted[sorted.size() / 2], sorted[sorted.size() - 1]);
  endfunction

  final begin
    if (fse_tb.measure_window) begin
      $display("trace: %0d lines of the window, cycles mean / min / median / max", engine_time.size());
      for (int step = 0; step < STEPS; step++)
        $display("trace: %-32s %s", step_names[step], summary(samples[step]));
      $display("trace: %-32s %s", "inside the engine, without the L2", summary(engine_time));
      $display("trace: window cycles: line sent %0d, no free entry %0d, SRAM spacing %0d, line not ready %0d, idle %0d",
               window_lines, stall_no_entry, stall_spacing, stall_not_ready, stall_idle);
      $display("trace: window requests: taken %0d, none pending %0d, pending but held %0d, no credit %0d",
               request_granted, request_none_pending, request_blocked, request_no_credit);
      $display("trace: window slots: granted %0d, none requested %0d, requested but held or reserved %0d (held alone %0d), no credit %0d",
               slot_granted, slot_none_requested, slot_blocked, slot_hold_only, slot_no_credit);
    end
  end

endmodule
