// ============================================================================
// fse_bank_entries.sv : entry state, request and slot selection
// ============================================================================

module fse_bank_entries
  import fse_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // New line
  input  logic                                         in_valid,
  input  logic [LINE_BITS-1:0]                         in_line,
  input  logic                                         in_kind,
  input  logic [$clog2(BYTES)-1:0]                     in_first,
  input  logic [$clog2(BYTES)-1:0]                     in_last,
  input  logic [SLOT_BITS-1:0]                         in_string,
  input  logic                                         in_combined,
  output logic [ENTRY_BITS-1:0]                        new_entry,

  // Compares
  output logic [LINES_PER_BANK-1:0]                    entry_valid,
  output logic [LINES_PER_BANK-1:0]                    entry_youngest,
  input  logic                                         new_copy,
  input  logic [LINES_PER_BANK-1:0]                    new_match,
  input  logic [LINES_PER_BANK-1:0]                    snoop_match,

  // Requests
  output logic                                         rq_pend_own,
  output logic                                         rq_pend_rfo,
  input  logic                                         rq_grant,
  input  logic                                         rq_grant_rfo,
  input  logic [$clog2(RFO_BUFFERS)-1:0]               free_buffer,
  input  logic                                         closed_room,
  output logic                                         reserve_closed,
  output logic                                         rq_valid,
  output logic                                         rq_kind,
  output logic [ENTRY_BITS-1:0]                        rq_entry,
  output logic [LINE_BITS-1:0]                         rq_line,
  output logic [SLOT_BITS-1:0]                         rq_string,

  // Grants, slots and releases
  input  logic                                         gnt_valid,
  input  logic [ENTRY_BITS-1:0]                        gnt_entry,
  output logic                                         slot_req,
  output logic                                         slot_urgent,
  input  logic                                         slot_grant,
  output logic [ENTRY_BITS-1:0]                        slot_entry,
  input  logic [STRING_SLOTS-1:0]                      wo_open,
  input  logic                                         rel_valid,
  input  logic [ENTRY_BITS-1:0]                        rel_entry,

  // Entry contents, the string slot being the next one for a combined line
  output logic [LINES_PER_BANK-1:0][LINE_BITS-1:0]     entry_line,
  output logic [LINES_PER_BANK-1:0][$clog2(BYTES)-1:0] entry_first,
  output logic [LINES_PER_BANK-1:0][$clog2(BYTES)-1:0] entry_last,
  output logic [LINES_PER_BANK-1:0]                    entry_kind,
  output logic [LINES_PER_BANK-1:0][SLOT_BITS-1:0]     entry_string,
  output logic [LINES_PER_BANK-1:0]                    entry_combined,
  output logic [LINES_PER_BANK-1:0][$clog2(RFO_BUFFERS)-1:0] entry_buffer
);

  localparam int BUFFER_BITS = $clog2(RFO_BUFFERS);

  // A held entry is WAITING with its held flag set
  typedef enum logic [2:0] {
    FREE      = 3'd0,
    WAITING   = 3'd1,
    REQUESTED = 3'd2,
    OWNED     = 3'd3,
    DRAINING  = 3'd4
  } entry_state_t;

  // Lowest set bit, or 0 if none, as a tree of pairs to keep the offer
  // paths short behind the open filter
  function automatic logic [ENTRY_BITS-1:0] lowest(input logic [LINES_PER_BANK-1:0] bits);
    localparam int LEAVES = 2 ** ENTRY_BITS;
    logic [LEAVES-1:0]                 found;
    logic [LEAVES-1:0][ENTRY_BITS-1:0] index;
    found = LEAVES'(bits);
    index = '0;
    for (int level = 0; level < ENTRY_BITS; level++) begin
      for (int node = 0; node < LEAVES >> (level + 1); node++) begin
        if (found[2*node])
          index[node] = index[2*node];
        else if (found[2*node+1])
          index[node] = index[2*node+1] | ENTRY_BITS'(1 << level);
        else
          index[node] = '0;
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return index[0];
  endfunction

  // Index of a one-hot vector
  function automatic logic [ENTRY_BITS-1:0] index_of(input logic [LINES_PER_BANK-1:0] bits);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (bits[e])
        index = index | ENTRY_BITS'(e);
    end
    return index;
  endfunction

  // Round robin: the lowest set bit after the last one taken, else the lowest
  function automatic logic [ENTRY_BITS-1:0] first_from(input logic [LINES_PER_BANK-1:0] bits,
                                                       input logic [LINES_PER_BANK-1:0] after);
    logic [LINES_PER_BANK-1:0] upper;
    upper = bits & after;
    return (upper != '0) ? lowest(upper) : lowest(bits);
  endfunction

  // Entries above the one taken
  function automatic logic [LINES_PER_BANK-1:0] above(input logic [ENTRY_BITS-1:0] taken);
    logic [LINES_PER_BANK-1:0] bits;
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      bits[e] = ENTRY_BITS'(e) > taken;
    end
    return bits;
  endfunction

  entry_state_t                  state_q     [LINES_PER_BANK];
  logic                          held_q      [LINES_PER_BANK];
  logic                          mark_q      [LINES_PER_BANK];
  logic                          younger_q   [LINES_PER_BANK];
  logic                          copy_q      [LINES_PER_BANK];
  logic [ENTRY_BITS-1:0]         older_q     [LINES_PER_BANK];
  logic [BUFFER_BITS-1:0]        buffer_q    [LINES_PER_BANK];

  logic [LINES_PER_BANK-1:0]     free;
  logic [LINES_PER_BANK-1:0]     free_first;
  logic [LINES_PER_BANK-1:0]     open;
  logic [LINES_PER_BANK-1:0]     open_q;
  logic [LINES_PER_BANK-1:0]     fresh_q;
  logic [LINES_PER_BANK-1:0]     waiting_own;
  logic [LINES_PER_BANK-1:0]     waiting_rfo;
  logic [LINES_PER_BANK-1:0]     ready;
  logic [LINES_PER_BANK-1:0]     urgent;

  logic [LINES_PER_BANK-1:0]     allocate;
  logic [LINES_PER_BANK-1:0]     request;
  logic [LINES_PER_BANK-1:0]     grant;
  logic [LINES_PER_BANK-1:0]     drain;
  logic [LINES_PER_BANK-1:0]     freeing;
  logic [LINES_PER_BANK-1:0]     unblock;
  logic [LINES_PER_BANK-1:0]     unsent;
  logic [LINES_PER_BANK-1:0]     blocked;

  logic                          new_held;
  logic                          new_held_q;
  logic                          new_copy_q;
  logic [ENTRY_BITS-1:0]         new_older_q;
  logic                          new_older_taken;

  logic [ENTRY_BITS-1:0]         own_offer_q;
  logic [ENTRY_BITS-1:0]         rfo_offer_q;
  logic [ENTRY_BITS-1:0]         slot_offer_q;
  logic [ENTRY_BITS-1:0]         own_offered_q;
  logic [ENTRY_BITS-1:0]         rfo_offered_q;
  logic                          rfo_offered_open_q;
  logic                          own_offered_combined_q;
  logic [ENTRY_BITS-1:0]         slot_offered_q;
  logic [ENTRY_BITS-1:0]         request_entry;
  logic [LINES_PER_BANK-1:0]     own_after_q;
  logic [LINES_PER_BANK-1:0]     rfo_after_q;
  logic [LINES_PER_BANK-1:0]     slot_after_q;

  // --------------------------------------------------------------------------
  // State views
  // --------------------------------------------------------------------------

  // Offers are filtered by the order between strings before they are
  // picked, so that a line that cannot go never hides one that can. A read
  // for ownership of a string that is not open may take a buffer only while
  // the drain has room for one more such line. A younger copy is not
  // offered in the cycle after its allocation, while its flags move into
  // the entry.
  always_comb begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      open[e]           = open_q[e] && !fresh_q[e];
      free[e]           = state_q[e] == FREE;
      blocked[e]        = held_q[e] || (fresh_q[e] && new_copy_q);
      waiting_own[e]    = state_q[e] == WAITING && !blocked[e] && entry_kind[e] == KIND_OWN;
      waiting_rfo[e]    = state_q[e] == WAITING && !blocked[e] && entry_kind[e] == KIND_RFO
                       && (open[e] || closed_room);
      ready[e]          = state_q[e] == OWNED && open[e];
      urgent[e]         = ready[e] && mark_q[e];
      entry_valid[e]    = !free[e];
      entry_youngest[e] = !younger_q[e];
    end
  end

  // --------------------------------------------------------------------------
  // Events per entry
  // --------------------------------------------------------------------------

  // A grant refers to the entry offered in the cycle before it arrives
  assign request_entry  = rq_grant_rfo ? rfo_offered_q : own_offered_q;
  assign reserve_closed = !rfo_offered_open_q;
  assign slot_entry     = slot_offered_q;
  assign new_entry      = lowest(free);
  assign free_first     = free & (~free + LINES_PER_BANK'(1));

  always_comb begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      allocate[e] = in_valid && free_first[e];
      request[e]  = rq_grant && request_entry == ENTRY_BITS'(e);
      grant[e]    = gnt_valid && gnt_entry == ENTRY_BITS'(e);
      drain[e]    = slot_grant && slot_entry == ENTRY_BITS'(e);
      freeing[e]  = rel_valid && rel_entry == ENTRY_BITS'(e);
      unblock[e]  = held_q[e] && rq_grant && request_entry == older_q[e];
      unsent[e]   = state_q[e] == WAITING && !request[e];
    end
  end

  // A younger copy is held only while the youngest older copy has not sent
  // its request. A request taken in the allocation cycle leaves first, so
  // the new line is not held on it, because nothing would release it.
  assign new_held        = |(new_match & unsent);
  assign new_older_taken = rq_grant && request_entry == new_older_q;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (reset) begin
        state_q[e] <= FREE;
      end else begin
        case (state_q[e])
          FREE:
            if (allocate[e])
              state_q[e] <= WAITING;
          WAITING:
            if (request[e])
              state_q[e] <= REQUESTED;
          REQUESTED:
            if (grant[e])
              state_q[e] <= OWNED;
          OWNED:
            if (drain[e])
              state_q[e] <= DRAINING;
          DRAINING:
            if (freeing[e])
              state_q[e] <= FREE;
          default:
            state_q[e] <= FREE;
        endcase
      end
    end
  end

  // Each entry keeps the open bit of its own string, one cycle behind the
  // input register, to take the slot select off the offer paths. In the
  // cycle after an allocation the bit still belongs to the entry's previous
  // string, so the entry counts as not open then. A combined line reads the
  // bit of the next string, whose slot its entry keeps.
  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (reset) begin
        open_q[e]  <= 1'b0;
        fresh_q[e] <= 1'b0;
      end else begin
        open_q[e]  <= wo_open[entry_string[e]];
        fresh_q[e] <= allocate[e];
      end
    end
  end

  // Held flag
  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (reset) begin
        held_q[e] <= 1'b0;
      end else if (fresh_q[e]) begin
        held_q[e] <= new_held_q && !new_older_taken;
      end else if (unblock[e]) begin
        held_q[e] <= 1'b0;
      end
    end
  end

  // Snoop mark and younger copy
  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (reset || freeing[e]) begin
        mark_q[e]    <= 1'b0;
        younger_q[e] <= 1'b0;
      end else begin
        if (snoop_match[e]) begin
          mark_q[e] <= 1'b1;
        end
        if (in_valid && new_match[e]) begin
          younger_q[e] <= 1'b1;
        end
      end
    end
  end

  // A younger copy is requested ownership only and written out with its own
  // byte enables, so it needs no grant buffer. The compare results are
  // stored once for the bank and moved into the new entry a cycle later, to
  // keep the compare off the fanout to every entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      new_held_q  <= 1'b0;
      new_copy_q  <= 1'b0;
      new_older_q <= '0;
    end else begin
      new_held_q  <= new_held;
      new_copy_q  <= new_copy;
      new_older_q <= index_of(new_match);
    end
  end

  // Copy flag, older copy and grant buffer
  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (reset) begin
        copy_q[e]   <= 1'b0;
        older_q[e]  <= '0;
        buffer_q[e] <= '0;
      end else begin
        if (allocate[e]) begin
          copy_q[e]  <= 1'b0;
        end
        if (fresh_q[e]) begin
          copy_q[e]  <= new_copy_q;
          older_q[e] <= new_older_q;
        end
        if (request[e] && rq_grant_rfo) begin
          buffer_q[e] <= free_buffer;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line fields
  // --------------------------------------------------------------------------

  // A combined line is written out once the next string is open, so its
  // entry keeps the slot after its own, and its own slot is one less
  logic [SLOT_BITS-1:0] in_open_string;

  assign in_open_string = in_string + SLOT_BITS'(in_combined);

  for (genvar e = 0; e < LINES_PER_BANK; e++) begin : g_entry

    logic                       entry_clk;
    logic [LINE_BITS-1:0]       line_q;
    logic [$clog2(BYTES)-1:0]   first_q;
    logic [$clog2(BYTES)-1:0]   last_q;
    logic                       kind_q;
    logic [SLOT_BITS-1:0]       string_q;
    logic                       combined_q;

    fse_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q     <= in_line;
      first_q    <= in_first;
      last_q     <= in_last;
      kind_q     <= in_kind;
      string_q   <= in_open_string;
      combined_q <= in_combined;
    end

    assign entry_line[e]     = line_q;
    assign entry_first[e]    = first_q;
    assign entry_last[e]     = last_q;
    assign entry_kind[e]     = kind_q && !copy_q[e];
    assign entry_string[e]   = string_q;
    assign entry_combined[e] = combined_q;
    assign entry_buffer[e]   = buffer_q[e];

  end

  // --------------------------------------------------------------------------
  // Offers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rq_pend_own <= 1'b0;
      rq_pend_rfo <= 1'b0;
      slot_req    <= 1'b0;
      slot_urgent <= 1'b0;
    end else begin
      rq_pend_own <= |waiting_own;
      rq_pend_rfo <= |waiting_rfo;
      slot_req    <= |ready;
      slot_urgent <= |urgent;
    end
  end

  // Each offer starts after the entry last taken of its kind, so that every
  // waiting entry is offered within one turn of the others. The start is
  // kept as a mask, to take its decode off the offer paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      own_after_q  <= '1;
      rfo_after_q  <= '1;
      slot_after_q <= '1;
    end else begin
      if (rq_grant && !rq_grant_rfo)
        own_after_q <= above(request_entry);
      if (rq_grant && rq_grant_rfo)
        rfo_after_q <= above(request_entry);
      if (slot_grant)
        slot_after_q <= above(slot_entry);
    end
  end

  // Both slot candidates are chosen before the urgent select, to keep the
  // select off the priority encoder's path
  logic [ENTRY_BITS-1:0] urgent_offer;
  logic [ENTRY_BITS-1:0] ready_offer;

  assign urgent_offer = first_from(urgent, slot_after_q);
  assign ready_offer  = first_from(ready, slot_after_q);

  always_ff @(posedge clk) begin
    own_offer_q    <= first_from(waiting_own, own_after_q);
    rfo_offer_q    <= first_from(waiting_rfo, rfo_after_q);
    slot_offer_q   <= |urgent ? urgent_offer : ready_offer;
    own_offered_q  <= own_offer_q;
    rfo_offered_q  <= rfo_offer_q;
    slot_offered_q <= slot_offer_q;
  end

  // The buffer flag takes the open bit of the offered read for ownership one
  // cycle before the reservation, to keep the entry select off its path. A
  // string never closes while it holds lines, so an offer made on its open
  // bit still finds it open.
  always_ff @(posedge clk) begin
    rfo_offered_open_q <= open[rfo_offer_q];
  end

  // The combined flag of the offered ownership-only entry is taken a cycle
  // ahead too. A combined line is never read for ownership, and its entry
  // keeps the next slot, so its own slot is one less.
  always_ff @(posedge clk) begin
    own_offered_combined_q <= entry_combined[own_offer_q];
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= rq_grant;
    end
  end

  always_ff @(posedge clk) begin
    rq_kind   <= rq_grant && rq_grant_rfo;
    rq_entry  <= rq_grant ? request_entry : '0;
    rq_line   <= rq_grant ? entry_line[request_entry] : '0;
    rq_string <= rq_grant ? entry_string[request_entry] - SLOT_BITS'(!rq_grant_rfo && own_offered_combined_q) : '0;
  end

  // --------------------------------------------------------------------------
  // Tracker rules
  // --------------------------------------------------------------------------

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

  a_line_has_entry: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    in_valid |-> |free);

  a_request_waits: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    rq_grant |-> state_q[request_entry] == WAITING
              && !blocked[request_entry]
              && entry_kind[request_entry] == rq_grant_rfo);

  // The copies of one line are requested oldest first, and the youngest
  // copy leaves last, because the L2 grants a younger copy only after the
  // older write-out
  logic other_offerable;
  logic older_left;

  always_comb begin
    other_offerable = 1'b0;
    older_left      = 1'b0;
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (e != int'(request_entry) && state_q[e] == WAITING && !blocked[e]
          && entry_line[e] == entry_line[request_entry])
        other_offerable = 1'b1;
      if (e != int'(rel_entry) && state_q[e] != FREE
          && entry_line[e] == entry_line[rel_entry])
        older_left = 1'b1;
    end
  end

  a_request_in_order: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    rq_grant |-> !other_offerable);

  a_youngest_last: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    rel_valid && !younger_q[rel_entry] |-> !older_left);

  // A held entry waits on a copy of its line that has not sent its request
  logic link_broken;

  always_comb begin
    link_broken = 1'b0;
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      if (state_q[e] == WAITING && held_q[e]
          && (state_q[older_q[e]] != WAITING || entry_line[older_q[e]] != entry_line[e]))
        link_broken = 1'b1;
    end
  end

  a_held_link: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !link_broken);

  a_grant_requested: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    gnt_valid |-> state_q[gnt_entry] == REQUESTED);

  a_slot_owned: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    slot_grant |-> state_q[slot_entry] == OWNED);

  a_release_drained: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    rel_valid |-> state_q[rel_entry] == DRAINING);

  // A combined line is requested ownership only and holds no grant buffer
  a_combined_own: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    rq_grant && rq_grant_rfo |-> !entry_combined[request_entry]);
`endif

endmodule
