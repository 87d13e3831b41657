// ============================================================================
// fse_tracker.sv : dispatch, L2 arbitration, credits and releases
// ============================================================================

module fse_tracker
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Line offered by the splitter
  input  logic                    line_ready,
  input  logic [2:0]              line_bank,
  input  logic [LINE_BITS-1:0]    line_address,
  input  logic                    line_kind,
  input  logic [5:0]              line_first,
  input  logic [5:0]              line_last,
  input  logic [SLOT_BITS-1:0]    line_string,
  input  logic                    line_combined,
  input  logic [DATA_BITS-1:0]    line_data,
  input  logic                    next_valid,
  input  logic [2:0]              next_bank,
  output logic                    go,

  // Intake bus
  output logic [BANKS-1:0]        in_valid,
  output logic [LINE_BITS-1:0]    in_line,
  output logic                    in_kind,
  output logic [5:0]              in_first,
  output logic [5:0]              in_last,
  output logic [SLOT_BITS-1:0]    in_string,
  output logic                    in_combined,
  output logic [DATA_BITS-1:0]    in_data,

  // Requests, and the request chain's east end
  input  logic [BANKS-1:0]        rq_pend_own,
  input  logic [BANKS-1:0]        rq_pend_rfo,
  output logic [BANKS-1:0]        rq_grant,
  output logic                    rq_grant_rfo,
  input  logic                    rq_valid,
  input  logic                    rq_kind,
  input  logic [ENTRY_BITS-1:0]   rq_entry,
  input  logic [LINE_BITS-1:0]    rq_line,
  input  logic [SLOT_BITS-1:0]    rq_string,

  // Grant bus
  output logic [BANKS-1:0]        gnt_valid,
  output logic [ENTRY_BITS-1:0]   gnt_entry,
  output logic [DATA_BITS-1:0]    gnt_data,

  // Write-out slots, and the write-out chain's east end
  input  logic [BANKS-1:0]        slot_req,
  input  logic [BANKS-1:0]        slot_urgent,
  output logic [BANKS-1:0]        slot_grant,
  input  logic                    wo_valid,
  input  logic [ENTRY_BITS-1:0]   wo_entry,
  input  logic                    wo_rfo,
  input  logic [SLOT_BITS-1:0]    wo_string,
  input  logic                    wo_combined,
  input  logic [LINE_BITS-1:0]    wo_line,
  input  logic [DATA_BITS-1:0]    wo_data,
  input  logic [BYTES-1:0]        wo_be,

  // String slots, and the order between them
  input  logic [STRING_SLOTS-1:0] slot_live,
  input  logic [STRING_SLOTS-1:0] slot_cut,
  input  logic [SLOT_BITS-1:0]    slot_head,
  output logic [STRING_SLOTS-1:0] wo_open,

  // Releases
  output logic [BANKS-1:0]        rel_valid,
  output logic [ENTRY_BITS-1:0]   rel_entry,

  // Lines written out
  output logic                    written_valid,
  output logic [SLOT_BITS-1:0]    written_string,
  output logic                    written_combined,

  // L2 request port
  output logic                    l2_req_valid,
  output logic                    l2_req_kind,
  output logic [TAG_BITS-1:0]     l2_req_tag,
  output logic [LINE_BITS-1:0]    l2_req_line,
  input  logic                    l2_req_credit,

  // L2 grant port
  input  logic                    l2_gnt_valid,
  input  logic [TAG_BITS-1:0]     l2_gnt_tag,
  input  logic [DATA_BITS-1:0]    l2_gnt_data,
  output logic                    l2_gnt_credit,

  // L2 write-out port
  output logic                    l2_wr_valid,
  output logic [LINE_BITS-1:0]    l2_wr_line,
  output logic [DATA_BITS-1:0]    l2_wr_data,
  output logic [BYTES-1:0]        l2_wr_be,
  input  logic                    l2_wr_credit
);

  // The bank offers feed the arbiters without a register of their own. An
  // offer shows a grant three cycles after the grant register, so the bank
  // is passed over for three decisions and can be granted again four cycles
  // after a grant.
  localparam logic [2:0] REGRANT_HOLD = 3'd3;

  // A bank with this many free entries or fewer is short of entries
  localparam int SHORT_FREE = 2;

  // Lowest requester at or after start, wrapping, as one-hot
  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request,
                                                   input logic [2:0]       start);
    logic [BANKS-1:0] upper;
    logic [BANKS-1:0] pick;
    upper = request & ~((BANKS'(1) << start) - BANKS'(1));
    pick  = (upper != '0) ? upper : request;
    return pick & (~pick + BANKS'(1));
  endfunction

  // Highest requester at or below start, wrapping, as one-hot
  function automatic logic [BANKS-1:0] round_robin_down(input logic [BANKS-1:0] request,
                                                        input logic [2:0]       start);
    logic [BANKS-1:0] flipped;
    logic [BANKS-1:0] pick;
    for (int bank = 0; bank < BANKS; bank++)
      flipped[bank] = request[BANKS-1-bank];
    pick = round_robin(flipped, 3'(BANKS-1) - start);
    for (int bank = 0; bank < BANKS; bank++)
      round_robin_down[bank] = pick[BANKS-1-bank];
  endfunction

  function automatic logic [2:0] index_of(input logic [BANKS-1:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (onehot[bank])
        index = index | 3'(bank);
    end
    return index;
  endfunction

  // ==========================================================================
  // L2 credit returns
  // ==========================================================================

  logic req_credit_returned;
  logic wr_credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_returned <= 1'b0;
      wr_credit_returned  <= 1'b0;
    end else begin
      req_credit_returned <= l2_req_credit;
      wr_credit_returned  <= l2_wr_credit;
    end
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [BANKS-1:0][ENTRY_BITS:0] free_count;
  logic [BANKS-1:0]               has_free;
  logic [BANKS-1:0]               short_free;
  logic [BANKS-1:0]               busy;
  logic [BANKS-1:0]               line_onehot;
  logic                           line_clear;
  logic                           line_reserves;
  logic                           intake_clk;

  // An entry counts free two cycles after its release is sent
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    logic [ENTRY_BITS:0] free_next;

    assign free_next = free_count[bank] - (ENTRY_BITS+1)'(go && line_bank == 3'(bank)) + (ENTRY_BITS+1)'(rel_valid[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_count[bank] <= (ENTRY_BITS+1)'(LINES_PER_BANK);
        has_free[bank]   <= 1'b1;
        short_free[bank] <= 1'b0;
      end else begin
        free_count[bank] <= free_next;
        has_free[bank]   <= free_next != '0;
        short_free[bank] <= free_next <= (ENTRY_BITS+1)'(SHORT_FREE);
      end
    end
  end

  // A bank's SRAM takes one line or one slot in any two cycles
  assign busy          = in_valid | slot_grant;
  assign line_onehot   = BANKS'(1) << line_bank;
  assign line_reserves = line_ready & has_free[line_bank];
  assign line_clear    = rst_n & line_reserves;
  assign go            = line_clear & ~busy[line_bank];

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= '0;
    else
      in_valid <= go ? line_onehot : '0;
  end

  fse_clock_gate u_intake_gate (
    .clk_in      (clk),
    .enable      (go),
    .test_enable (scan_en),
    .clk_out     (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    in_line     <= line_address;
    in_kind     <= line_kind;
    in_first    <= line_first;
    in_last     <= line_last;
    in_string   <= line_string;
    in_combined <= line_combined;
    in_data     <= line_data;
  end

  // ==========================================================================
  // Write-out slots
  // ==========================================================================

  logic [BANKS-1:0]      next_onehot;
  logic [BANKS-1:0]      reserved;
  logic [BANKS-1:0]      slot_open;
  logic [BANKS-1:0]      urgent_open;
  logic [BANKS-1:0]      in_phase;
  logic [BANKS-1:0]      short_open;
  logic [BANKS-1:0]      backlog_open;
  logic [BANKS-1:0]      slot_choice;
  logic [BANKS-1:0][2:0] slot_hold;
  logic [2:0]            slot_pointer;
  logic [2:0]            slot_start;
  logic [4:0]            wr_credits;
  logic [4:1]            slot_stage_valid;
  logic [4:0][2:0]       slot_stage_bank;

  // Slots keep off the banks of the line offered now and the line after it,
  // so that a slot grant never holds up a line. A line that waits on an
  // entry, a string slot or its store data reserves nothing, to avoid a
  // deadlock. A copy's missing source beat can itself wait on a line owned
  // in the reserved bank.
  assign next_onehot = next_valid ? BANKS'(1) << next_bank : '0;
  assign reserved    = line_reserves ? line_onehot | next_onehot : '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slot
    assign slot_open[bank] = slot_req[bank] && slot_hold[bank] == 3'd0 && !busy[bank] && !reserved[bank];

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_hold[bank] <= 3'd0;
      else if (slot_choice[bank])
        slot_hold[bank] <= REGRANT_HOLD;
      else if (slot_hold[bank] != 3'd0)
        slot_hold[bank] <= slot_hold[bank] - 3'd1;
    end
  end

  // Owned lines of each bank, counted from the grants routed to it. While
  // lines stream, a bank can take only one slot between two of its own
  // dispatches, so a bank holding more than one owned line goes first to
  // avoid a backlog that never drains.
  logic [BANKS-1:0][ENTRY_BITS:0] owned_count;
  logic [BANKS-1:0]               backlog;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_owned
    logic [ENTRY_BITS:0] owned_kept;
    logic [ENTRY_BITS:0] owned_taken;
    logic                backlog_kept;
    logic                backlog_taken;

    // Both outcomes are formed ahead of the slot choice, which arrives late
    assign owned_kept    = owned_count[bank] + (ENTRY_BITS+1)'(gnt_valid[bank]);
    assign owned_taken   = owned_kept - (ENTRY_BITS+1)'(1);
    assign backlog_kept  = owned_count[bank] > (ENTRY_BITS+1)'(1)
                        || (owned_count[bank] == (ENTRY_BITS+1)'(1) && gnt_valid[bank]);
    assign backlog_taken = owned_count[bank] > (ENTRY_BITS+1)'(2)
                        || (owned_count[bank] == (ENTRY_BITS+1)'(2) && gnt_valid[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned_count[bank] <= '0;
        backlog[bank]     <= 1'b0;
      end else begin
        owned_count[bank] <= slot_choice[bank] ? owned_taken : owned_kept;
        backlog[bank]     <= slot_choice[bank] ? backlog_taken : backlog_kept;
      end
    end
  end

  // Credits after this cycle, with and without a slot granted, formed ahead
  // of the slot choice
  logic [4:0] wr_credits_kept;
  logic [4:0] wr_credits_taken;

  assign wr_credits_kept  = wr_credits + 5'(wr_credit_returned);
  assign wr_credits_taken = wr_credits_kept - 5'd1;

  // Snoop-marked lines first, then banks short of entries, then backlogs.
  // The search starts at the bank after the next line's, the one reserved
  // soonest, and runs down. A slot granted at the start leaves its regrant
  // hold on banks that the lines reserve anyway, while one granted on the
  // way down holds the bank where the next search starts. A bank short of
  // entries is therefore taken out of turn only at the start, or four banks
  // below it, where the hold ends before the search comes back round.
  assign slot_start   = (line_reserves && next_valid) ? next_bank + 3'd1 : slot_pointer;
  assign in_phase     = (line_reserves && next_valid) ? BANKS'(1) << slot_start | BANKS'(1) << (slot_start + 3'd4) : '1;
  assign urgent_open  = slot_open & slot_urgent;
  assign short_open   = slot_open & short_free & in_phase;
  assign backlog_open = slot_open & backlog;
  assign slot_choice  = (wr_credits == 5'd0) ? '0 :
                        round_robin_down((urgent_open != '0) ? urgent_open :
                                         (short_open != '0)  ? short_open :
                                         (backlog_open != '0) ? backlog_open : slot_open, slot_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_grant   <= '0;
      slot_pointer <= 3'd0;
      wr_credits   <= 5'(WR_CREDITS);
    end else begin
      slot_grant <= slot_choice;
      if (slot_choice != '0)
        slot_pointer <= index_of(slot_choice) - 3'd1;
      wr_credits <= (slot_choice != '0) ? wr_credits_taken : wr_credits_kept;
    end
  end

  // The granted bank's beat reaches the write-out chain four cycles later
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_stage_valid <= '0;
    else
      slot_stage_valid <= {slot_stage_valid[3:1], slot_grant != '0};
  end

  always_ff @(posedge clk) begin
    slot_stage_bank <= {slot_stage_bank[3:0], index_of(slot_choice)};
  end

  // ==========================================================================
  // Write-out port and releases
  // ==========================================================================

  logic                  write_clk;
  logic [ENTRY_BITS-1:0] written_entry;
  logic                  written_rfo;
  logic [2:0]            written_bank;

  fse_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (slot_stage_valid[4]),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_wr_valid <= 1'b0;
    else
      l2_wr_valid <= wo_valid;
  end

  always_ff @(posedge write_clk) begin
    l2_wr_line       <= wo_line;
    l2_wr_data       <= wo_data;
    l2_wr_be         <= wo_be;
    written_entry    <= wo_entry;
    written_rfo      <= wo_rfo;
    written_string   <= wo_string;
    written_combined <= wo_combined;
    written_bank     <= slot_stage_bank[4];
  end

  assign written_valid = l2_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_valid <= '0;
    else
      rel_valid <= l2_wr_valid ? BANKS'(1) << written_bank : '0;
  end

  always_ff @(posedge clk) begin
    rel_entry <= written_entry;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  localparam int BUFFER_COUNT_BITS = $clog2(RFO_BUFFERS + 1);

  logic [BANKS-1:0][BUFFER_COUNT_BITS-1:0] rfo_free;
  logic [BANKS-1:0]                        rfo_open;
  logic [BANKS-1:0]                        request_open;
  logic [BANKS-1:0]                        request_choice;
  logic                                    request_choice_rfo;
  logic [BANKS-1:0][2:0]                   request_hold;
  logic [2:0]                              request_pointer;
  logic [4:0]                              req_credits;
  logic [2:0][2:0]                         request_stage_bank;
  logic [2:1]                              request_stage_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    assign rfo_open[bank]     = rq_pend_rfo[bank] && rfo_free[bank] != '0;
    assign request_open[bank] = (rq_pend_own[bank] || rfo_open[bank]) && request_hold[bank] == 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        request_hold[bank] <= 3'd0;
      else if (request_choice[bank])
        request_hold[bank] <= REGRANT_HOLD;
      else if (request_hold[bank] != 3'd0)
        request_hold[bank] <= request_hold[bank] - 3'd1;
    end

    // A grant buffer is reserved with the request and counted free again
    // when the line's beat is in the write-out port register
    always_ff @(posedge clk) begin
      if (!rst_n)
        rfo_free[bank] <= BUFFER_COUNT_BITS'(RFO_BUFFERS);
      else
        rfo_free[bank] <= rfo_free[bank]
                        - BUFFER_COUNT_BITS'(request_choice[bank] & request_choice_rfo)
                        + BUFFER_COUNT_BITS'(l2_wr_valid && written_rfo && written_bank == 3'(bank));
    end
  end

  // A bank offering both kinds sends its read for ownership first
  assign request_choice     = (req_credits == 5'd0) ? '0 : round_robin(request_open, request_pointer);
  assign request_choice_rfo = (request_choice & rfo_open) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_grant        <= '0;
      request_pointer <= 3'd0;
      req_credits     <= 5'(REQ_CREDITS);
    end else begin
      rq_grant <= request_choice;
      if (request_choice != '0)
        request_pointer <= index_of(request_choice) + 3'd1;
      req_credits <= req_credits - 5'(request_choice != '0) + 5'(req_credit_returned);
    end
  end

  always_ff @(posedge clk) begin
    rq_grant_rfo       <= request_choice_rfo;
    request_stage_bank <= {request_stage_bank[1:0], index_of(request_choice)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_stage_valid <= '0;
    else
      request_stage_valid <= {request_stage_valid[1], rq_grant != '0};
  end

  // Request port: the tag's bank is the one the tracker chose, and its
  // string slot and entry come from the bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_req_valid <= 1'b0;
    else
      l2_req_valid <= rq_valid;
  end

  always_ff @(posedge clk) begin
    l2_req_kind <= rq_kind;
    l2_req_tag  <= {rq_string, request_stage_bank[2], rq_entry};
    l2_req_line <= rq_line;
  end

  // ==========================================================================
  // Grant port
  // ==========================================================================

  logic                 grant_clk;
  logic                 granted_valid;
  logic [SLOT_BITS-1:0] granted_string;

  fse_clock_gate u_grant_gate (
    .clk_in      (clk),
    .enable      (l2_gnt_valid),
    .test_enable (scan_en),
    .clk_out     (grant_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid     <= '0;
      granted_valid <= 1'b0;
      l2_gnt_credit <= 1'b0;
    end else begin
      gnt_valid     <= l2_gnt_valid ? BANKS'(1) << l2_gnt_tag[ENTRY_BITS +: BANK_BITS] : '0;
      granted_valid <= l2_gnt_valid;
      l2_gnt_credit <= l2_gnt_valid;
    end
  end

  always_ff @(posedge grant_clk) begin
    gnt_entry      <= l2_gnt_tag[ENTRY_BITS-1:0];
    gnt_data       <= l2_gnt_data;
    granted_string <= l2_gnt_tag[TAG_BITS-1 -: SLOT_BITS];
  end

  // ==========================================================================
  // Order between strings
  // ==========================================================================

  logic [STRING_SLOTS-1:0][6:0] ungranted;
  logic [STRING_SLOTS-1:0]      through;
  logic [STRING_SLOTS-1:0]      blocked;
  logic [STRING_SLOTS-1:0]      from_head;
  logic [STRING_SLOTS-1:0]      blocked_from_head;
  logic [STRING_SLOTS-1:0]      blocked_upto;
  logic [STRING_SLOTS-1:0]      blocked_from_head_upto;
  logic [STRING_SLOTS-1:0]      older_blocked;

  // Inclusive OR of every lower bit, in log depth
  function automatic logic [STRING_SLOTS-1:0] prefix_or(input logic [STRING_SLOTS-1:0] bits);
    logic [STRING_SLOTS-1:0] result;
    result = bits;
    for (int step = 1; step < STRING_SLOTS; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // Lines sent to a bank and not yet granted, per string slot
  for (genvar slot = 0; slot < STRING_SLOTS; slot++) begin : g_ungranted
    logic sent;
    logic granted;

    assign sent    = go && line_string == SLOT_BITS'(slot);
    assign granted = granted_valid && granted_string == SLOT_BITS'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n)
        ungranted[slot] <= '0;
      else
        ungranted[slot] <= ungranted[slot] + 7'(sent) - 7'(granted);
    end

    assign through[slot] = slot_cut[slot] && ungranted[slot] == '0;
  end

  // A slot is open when every older occupied slot, from the head of the slot
  // order, is granted through. Slots below the head are older than those at
  // or above it only by wrapping.
  assign blocked                = slot_live & ~through;
  assign from_head              = ~((STRING_SLOTS'(1) << slot_head) - STRING_SLOTS'(1));
  assign blocked_from_head      = blocked & from_head;
  assign blocked_upto           = prefix_or(blocked);
  assign blocked_from_head_upto = prefix_or(blocked_from_head);

  always_comb begin
    for (int slot = 0; slot < STRING_SLOTS; slot++) begin
      if (slot == 0)
        older_blocked[slot] = !from_head[slot] && blocked_from_head != '0;
      else if (from_head[slot])
        older_blocked[slot] = blocked_from_head_upto[slot - 1];
      else
        older_blocked[slot] = blocked_from_head != '0 || blocked_upto[slot - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wo_open <= '0;
    else
      wo_open <= slot_live & ~older_blocked;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  int reset_cycles = 0;

  // Registers start unknown or random, and so does the reset pipeline, so
  // the checks wait until this unit's reset has been held for eight cycles
  always @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_cycles <= 0;
    else if (reset_cycles < 8)
      reset_cycles <= reset_cycles + 1;
    if (reset_cycles >= 7 && rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  a_sram_same_cycle : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (in_valid & slot_grant) == '0);

  a_sram_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ((in_valid | slot_grant) & $past(in_valid | slot_grant)) == '0);

  // A bank that enters reset with a grant in flight drops its beat, so only
  // a beat without a grant is checked
  a_beat_expected : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wo_valid |-> slot_stage_valid[4]);

  a_request_expected : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    rq_valid |-> request_stage_valid[2]);

  a_credits : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    req_credits <= 5'(REQ_CREDITS) && wr_credits <= 5'(WR_CREDITS));

  a_grant_sent : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    granted_valid |-> ungranted[granted_string] != '0);

  a_head_open : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    slot_live[slot_head] |=> wo_open[$past(slot_head)]);

  // A combined line counts among its own string's lines not yet granted,
  // and its beat leaves only once the next string is open, so its own
  // string is then granted through. It holds no grant buffer.
  a_combined_order : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    wo_valid && wo_combined |-> slot_live[wo_string] && through[wo_string]
                                && slot_live[wo_string + SLOT_BITS'(1)] && !wo_rfo);

  a_combined_kind : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    go && line_combined |-> line_kind == KIND_OWN);
`endif

endmodule
