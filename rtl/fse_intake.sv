// ============================================================================
// fse_intake.sv : request and store-data ports, decode, configuration
// ============================================================================

module fse_intake
  import fse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 live_next,
  input  logic                                 scan_en,

  // Request port
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [1:0]                           req_type,
  input  logic [ID_BITS-1:0]                   req_id,
  input  logic [PAGE_BITS-1:0]                 req_page,
  input  logic [OFFSET_BITS-1:0]               req_offset,
  input  logic [LENGTH_BITS-1:0]               req_length,
  input  logic [2:0]                           req_memtype,
  input  logic                                 req_fault,
  input  logic [PATTERN_BITS-1:0]              req_pattern,
  input  logic [3:0]                           req_pattern_len,
  input  logic [5:0]                           req_src_offset,
  input  logic [3:0]                           req_cfg_addr,
  input  logic [31:0]                          req_cfg_data,

  // Store data port
  input  logic                                 sd_valid,
  output logic                                 sd_ready,
  input  logic [DATA_BITS-1:0]                 sd_data,

  // Interrupt request as presented at the port
  input  logic                                 intr_req,

  // Beat buffer
  output logic [BEAT_SLOTS-1:0][DATA_BITS-1:0] beat_data,
  output logic [BEAT_SLOTS-1:0]                beat_oldest,
  output logic [BEAT_SLOTS-1:0]                beat_second,
  output logic [1:0]                           beat_count,
  input  logic [1:0]                           beat_pop,
  input  logic                                 beat_flush,

  // Head of the request queue
  output logic                                 head_valid,
  input  logic                                 head_pop,
  output logic [ID_BITS-1:0]                   head_id,
  output logic                                 head_copy,
  output logic [2:0]                           head_reason,
  output logic [PAGE_BITS-1:0]                 head_page,
  output logic [OFFSET_BITS-1:0]               head_start,
  output logic [OFFSET_BITS-1:0]               head_end,
  output logic [LENGTH_BITS-1:0]               head_length,
  output logic                                 head_partial,
  output logic [2:0]                           head_bank,
  output logic [3:0][2:0]                      head_rotation,
  output logic                                 head_spans,
  output logic                                 head_final_spans,
  output logic                                 head_source_ahead,
  output logic                                 head_one_line,
  output logic                                 head_two_lines,
  output logic                                 head_joins,
  output logic [7:0]                           head_beats,
  output logic [PATTERN_BITS-1:0]              head_pattern,
  output logic [2:0]                           head_pattern_last,
  output logic [2:0]                           head_phase,

  // Bookkeeping
  input  logic                                 fallback_answered,
  output logic                                 busy
);

  localparam int QUEUE_DEPTH = 2;

  // ==========================================================================
  // Request port register
  // ==========================================================================

  logic                       accept;
  logic                       port_clk;
  logic                       port_valid;
  logic [1:0]                 port_type;
  logic [ID_BITS-1:0]         port_id;
  logic [PAGE_BITS-1:0]       port_page;
  logic [OFFSET_BITS-1:0]     port_offset;
  logic [LENGTH_BITS-1:0]     port_length;
  logic [2:0]                 port_memtype;
  logic                       port_fault;
  logic [PATTERN_BITS-1:0]    port_pattern;
  logic [3:0]                 port_pattern_len;
  logic [5:0]                 port_src_offset;
  logic [3:0]                 port_cfg_addr;
  logic [LENGTH_BITS-1:0]     port_cfg_data;

  assign accept = req_valid & req_ready;

  fse_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  always_ff @(posedge port_clk) begin
    port_type        <= req_type;
    port_id          <= req_id;
    port_page        <= req_page;
    port_offset      <= req_offset;
    port_length      <= req_length;
    port_memtype     <= req_memtype;
    port_fault       <= req_fault;
    port_pattern     <= req_pattern;
    port_pattern_len <= req_pattern_len;
    port_src_offset  <= req_src_offset;
    port_cfg_addr    <= req_cfg_addr;
    port_cfg_data    <= req_cfg_data[LENGTH_BITS-1:0];
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic                   is_config;
  logic                   ctrl_enable;
  logic                   ctrl_partial;
  logic [LENGTH_BITS-1:0] short_len;

  assign is_config = port_type == REQ_CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable  <= 1'b1;
      ctrl_partial <= 1'b0;
      short_len    <= SHORT_LEN_RESET;
    end else if (port_valid && is_config) begin
      case (port_cfg_addr)
        CFG_CTRL: begin
          ctrl_enable  <= port_cfg_data[0];
          ctrl_partial <= port_cfg_data[1];
        end
        CFG_SHORT_LEN: begin
          short_len <= port_cfg_data;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic                   push;
  logic                   is_fill;
  logic                   is_copy;
  logic                   pattern_bad;
  logic [OFFSET_BITS+1:0] end_sum;
  logic [OFFSET_BITS-1:0] end_byte;
  logic [2:0]             pending_fallbacks;
  logic [2:0]             reason;
  logic [7:0]             source_lines;
  logic [7:0]             beats;
  logic [2:0]             pattern_last;
  logic [5:0]             rotation;

  assign push        = port_valid & ~is_config;
  assign is_fill     = port_type == REQ_FILL;
  assign is_copy     = port_type == REQ_COPY;
  assign pattern_bad = is_fill & (port_pattern_len == 4'd0 || port_pattern_len > 4'd8);
  assign end_sum     = {2'b00, port_offset} + {1'b0, port_length};
  assign end_byte    = OFFSET_BITS'(end_sum - 14'd1);

  // Fallback reasons in order
  always_comb begin
    if (!ctrl_enable)
      reason = FB_DISABLED;
    else if (port_type == REQ_RESERVED || pattern_bad)
      reason = FB_ILLEGAL;
    else if (port_memtype != MEMTYPE_WB)
      reason = FB_MEMTYPE;
    else if (port_fault)
      reason = FB_FAULT;
    else if (port_length < short_len || port_length == '0)
      reason = FB_SHORT;
    else if (end_sum > 14'(PAGE_BYTES))
      reason = FB_PAGE;
    else if (pending_fallbacks != 3'd0)
      reason = FB_ORDER;
    else
      reason = FB_NONE;
  end

  // Source beats of a copy, taken or discarded. A zero-length copy takes one.
  assign source_lines = 8'(({8'd0, port_src_offset} + {1'b0, port_length} - 14'd1) >> 6);

  always_comb begin
    if (!is_copy)
      beats = 8'd0;
    else if (port_length == '0)
      beats = 8'd1;
    else
      beats = source_lines + 8'd1;
  end

  // Fill phase: the pattern byte that falls on byte 0 of the first line. It
  // is written as a table over start and length, because the remainders by
  // 3, 5, 6 and 7 are too deep for one cycle.
  function automatic logic [2:0] first_phase(input logic [5:0] start, input logic [3:0] length);
    logic [2:0] phase;
    phase = '0;
    for (int size = 1; size <= 8; size++) begin
      for (int value = 0; value < 64; value++) begin
        if (length == 4'(size) && start == 6'(value))
          phase = 3'((size - value % size) % size);
      end
    end
    return phase;
  endfunction

  assign pattern_last = 3'(port_pattern_len - 4'd1);

  // Copy rotation as one-hot selects of base-3 digits, one for each stage of
  // the aligner. It is written as a table over the 64 values to keep the
  // decode shallow.
  function automatic logic [3:0][2:0] rotation_selects(input logic [5:0] amount);
    logic [3:0][2:0] selects;
    selects = '0;
    for (int value = 0; value < 64; value++) begin
      if (amount == 6'(value)) begin
        for (int stage = 0; stage < 4; stage++) begin
          selects[stage] = 3'b001 << ((value / (3 ** stage)) % 3);
        end
      end
    end
    return selects;
  endfunction

  // Fill shift as one-hot selects. A fill's first line in a combined line is
  // its pattern tiled from phase 0 and shifted up to its first byte, by 64
  // less that byte, in the aligner's second rotation, which a fill leaves
  // free.
  function automatic logic [3:0][2:0] shift_selects(input logic [5:0] first);
    logic [3:0][2:0] selects;
    selects = '0;
    for (int value = 0; value < 64; value++) begin
      if (first == 6'(value)) begin
        for (int stage = 0; stage < 4; stage++) begin
          selects[stage] = 3'b001 << (((64 - value) / (3 ** stage)) % 3);
        end
      end
    end
    return selects;
  endfunction

  assign rotation = port_src_offset - port_offset[5:0];

  // Fallbacks waiting for an answer. An answer is counted two cycles after it
  // is decided, so that a string accepted while the response leaves still
  // falls back for order.
  logic [1:0] answered_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_fallbacks <= 3'd0;
      answered_delay    <= 2'b00;
    end else begin
      pending_fallbacks <= pending_fallbacks + 3'(push && reason != FB_NONE) - 3'(answered_delay[1]);
      answered_delay    <= {answered_delay[0], fallback_answered};
    end
  end

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic [3:0][2:0]                              port_selects;
  logic                                         joins;
  logic                                         write_index;
  logic                                         read_index;
  logic [1:0]                                   queue_count;
  logic [QUEUE_DEPTH-1:0]                       queue_clk;
  logic [QUEUE_DEPTH-1:0][ID_BITS-1:0]          queue_id;
  logic [QUEUE_DEPTH-1:0]                       queue_copy;
  logic [QUEUE_DEPTH-1:0][2:0]                  queue_reason;
  logic [QUEUE_DEPTH-1:0][PAGE_BITS-1:0]        queue_page;
  logic [QUEUE_DEPTH-1:0][OFFSET_BITS-1:0]      queue_start;
  logic [QUEUE_DEPTH-1:0][OFFSET_BITS-1:0]      queue_end;
  logic [QUEUE_DEPTH-1:0][LENGTH_BITS-1:0]      queue_length;
  logic [QUEUE_DEPTH-1:0]                       queue_partial;
  logic [QUEUE_DEPTH-1:0][2:0]                  queue_bank;
  logic [QUEUE_DEPTH-1:0][3:0][2:0]             queue_rotation;
  logic [QUEUE_DEPTH-1:0]                       queue_spans;
  logic [QUEUE_DEPTH-1:0]                       queue_final_spans;
  logic [QUEUE_DEPTH-1:0]                       queue_source_ahead;
  logic [QUEUE_DEPTH-1:0]                       queue_one_line;
  logic [QUEUE_DEPTH-1:0]                       queue_two_lines;
  logic [QUEUE_DEPTH-1:0]                       queue_joins;
  logic [QUEUE_DEPTH-1:0][7:0]                  queue_beats;
  logic [QUEUE_DEPTH-1:0][PATTERN_BITS-1:0]     queue_pattern;
  logic [QUEUE_DEPTH-1:0][2:0]                  queue_pattern_last;
  logic [QUEUE_DEPTH-1:0][2:0]                  queue_phase;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [ID_BITS-1:0]      id;
    logic                    copy;
    logic [2:0]              fallback;
    logic [PAGE_BITS-1:0]    page;
    logic [OFFSET_BITS-1:0]  start;
    logic [OFFSET_BITS-1:0]  last_byte;
    logic [LENGTH_BITS-1:0]  length;
    logic                    partial;
    logic [2:0]              bank;
    logic [3:0][2:0]         selects;
    logic                    spans;
    logic                    final_spans;
    logic                    source_ahead;
    logic                    one_line;
    logic                    two_lines;
    logic                    joins_previous;
    logic [7:0]              source_beats;
    logic [PATTERN_BITS-1:0] pattern;
    logic [2:0]              pattern_end;
    logic [2:0]              pattern_phase;

    fse_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && write_index == 1'(entry)),
      .test_enable (scan_en),
      .clk_out     (queue_clk[entry])
    );

    // The spans flags tell whether an interior line and the last line of a
    // copy reach into the second source beat. The line flags tell whether the
    // string ends in its first or its second line.
    always_ff @(posedge queue_clk[entry]) begin
      id             <= port_id;
      copy           <= is_copy;
      fallback       <= reason;
      page           <= port_page;
      start          <= port_offset;
      last_byte      <= end_byte;
      length         <= port_length;
      partial        <= ctrl_partial;
      bank           <= bank_of({port_page, port_offset[OFFSET_BITS-1:6]});
      selects        <= port_selects;
      spans          <= rotation != 6'd0;
      final_spans    <= ({1'b0, end_byte[5:0]} + {1'b0, rotation}) >= 7'd64;
      source_ahead   <= port_src_offset >= port_offset[5:0];
      one_line       <= port_offset[OFFSET_BITS-1:6] == end_byte[OFFSET_BITS-1:6];
      two_lines      <= port_offset[OFFSET_BITS-1:6] + 6'd1 == end_byte[OFFSET_BITS-1:6];
      joins_previous <= joins;
      source_beats   <= beats;
      pattern        <= port_pattern;
      pattern_end    <= pattern_last;
      pattern_phase  <= first_phase(port_offset[5:0], port_pattern_len);
    end

    assign queue_id[entry]           = id;
    assign queue_copy[entry]         = copy;
    assign queue_reason[entry]       = fallback;
    assign queue_page[entry]         = page;
    assign queue_start[entry]        = start;
    assign queue_end[entry]          = last_byte;
    assign queue_length[entry]       = length;
    assign queue_partial[entry]      = partial;
    assign queue_bank[entry]         = bank;
    assign queue_rotation[entry]     = selects;
    assign queue_spans[entry]        = spans;
    assign queue_final_spans[entry]  = final_spans;
    assign queue_source_ahead[entry] = source_ahead;
    assign queue_one_line[entry]     = one_line;
    assign queue_two_lines[entry]    = two_lines;
    assign queue_joins[entry]        = joins_previous;
    assign queue_beats[entry]        = source_beats;
    assign queue_pattern[entry]      = pattern;
    assign queue_pattern_last[entry] = pattern_end;
    assign queue_phase[entry]        = pattern_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      write_index <= write_index ^ push;
      read_index  <= read_index ^ head_pop;
      queue_count <= queue_count + 2'(push) - 2'(head_pop);
    end
  end

  assign head_valid        = queue_count != 2'd0;
  assign head_id           = queue_id[read_index];
  assign head_copy         = queue_copy[read_index];
  assign head_reason       = queue_reason[read_index];
  assign head_page         = queue_page[read_index];
  assign head_start        = queue_start[read_index];
  assign head_end          = queue_end[read_index];
  assign head_length       = queue_length[read_index];
  assign head_partial      = queue_partial[read_index];
  assign head_bank         = queue_bank[read_index];
  assign head_spans        = queue_spans[read_index];
  assign head_final_spans  = queue_final_spans[read_index];
  assign head_source_ahead = queue_source_ahead[read_index];
  assign head_one_line     = queue_one_line[read_index];
  assign head_two_lines    = queue_two_lines[read_index];
  assign head_joins        = queue_joins[read_index];
  assign head_beats        = queue_beats[read_index];
  assign head_pattern      = queue_pattern[read_index];
  assign head_pattern_last = queue_pattern_last[read_index];
  assign head_phase        = queue_phase[read_index];

  // Combined lines. A string joins the string pushed before it, whose
  // entry is the other one, when it begins in that string's last line and
  // their bytes meet under the same PARTIAL setting. The splitter checks the
  // rest as it cuts that last line.
  assign port_selects = is_copy ? rotation_selects(rotation) : shift_selects(port_offset[5:0]);
  assign joins        = port_page == queue_page[~write_index]
                     && port_offset[OFFSET_BITS-1:6] == queue_end[~write_index][OFFSET_BITS-1:6]
                     && {1'b0, port_offset[5:0]} <= {1'b0, queue_end[~write_index][5:0]} + 7'd1
                     && ctrl_partial == queue_partial[~write_index];

  // The rotation selects of the head are kept in a register of their own,
  // written with the entry that is the head in the next cycle, so that the
  // aligner's selects start from a register
  logic            head_fresh;
  logic [3:0][2:0] head_kept;

  assign head_fresh = push && write_index == (read_index ^ head_pop);
  assign head_kept  = head_pop ? queue_rotation[~read_index] : queue_rotation[read_index];

  always_ff @(posedge clk) begin
    head_rotation <= head_fresh ? port_selects : head_kept;
  end

  assign busy = port_valid | head_valid;

  // Ready keeps room for the packet that may arrive in this cycle, and is
  // low in every cycle that the west edge spends in reset
  logic [2:0] queue_count_next;

  assign queue_count_next = 3'(queue_count) + 3'(push) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= live_next & ~intr_req & (queue_count_next + 3'(accept) < 3'(QUEUE_DEPTH));
  end

  // ==========================================================================
  // Store data port and beat buffer
  // ==========================================================================

  // Read and write pointers are one-hot, so that the aligner's window
  // selects come straight from registers
  logic                  beat_push;
  logic [BEAT_SLOTS-1:0] beat_write;
  logic [BEAT_SLOTS-1:0] beat_write_next;
  logic [BEAT_SLOTS-1:0] beat_read_next;
  logic [2:0]            beat_count_next;
  logic [BEAT_SLOTS-1:0] beat_clk;

  function automatic logic [BEAT_SLOTS-1:0] advance(input logic [BEAT_SLOTS-1:0] pointer, input logic [1:0] step);
    logic [BEAT_SLOTS-1:0] result;
    result = pointer;
    for (int count = 0; count < 3; count++) begin
      if (step > 2'(count))
        result = {result[BEAT_SLOTS-2:0], result[BEAT_SLOTS-1]};
    end
    return result;
  endfunction

  assign beat_push       = sd_valid & sd_ready;
  assign beat_write_next = advance(beat_write, 2'(beat_push));
  assign beat_read_next  = beat_flush ? beat_write : advance(beat_oldest, beat_pop);

  for (genvar slot = 0; slot < BEAT_SLOTS; slot++) begin : g_beat
    fse_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (beat_push & beat_write[slot]),
      .test_enable (scan_en),
      .clk_out     (beat_clk[slot])
    );

    logic [DATA_BITS-1:0] beat;

    always_ff @(posedge beat_clk[slot]) begin
      beat <= sd_data;
    end

    assign beat_data[slot] = beat;
  end

  always_comb begin
    if (beat_flush)
      beat_count_next = 3'd0;
    else
      beat_count_next = 3'(beat_count) + 3'(beat_push) - 3'(beat_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write  <= BEAT_SLOTS'(1);
      beat_oldest <= BEAT_SLOTS'(1);
      beat_second <= BEAT_SLOTS'(2);
      beat_count  <= 2'd0;
      sd_ready    <= 1'b0;
    end else begin
      beat_write  <= beat_write_next;
      beat_oldest <= beat_read_next;
      beat_second <= advance(beat_read_next, 2'd1);
      beat_count  <= beat_count_next[1:0];
      sd_ready    <= live_next & ~intr_req & (beat_count_next < 3'(BEAT_SLOTS));
    end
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

  a_queue_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push |-> (queue_count < 2'(QUEUE_DEPTH) || head_pop));

  a_beat_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    beat_push |-> beat_count < 2'(BEAT_SLOTS));

  a_beat_pointers : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot(beat_oldest) && $onehot(beat_write) && beat_second == {beat_oldest[BEAT_SLOTS-2:0], beat_oldest[BEAT_SLOTS-1]});

  a_beat_pop : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    beat_pop <= beat_count);

  a_flush_quiet : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    beat_flush |-> !beat_push && beat_pop == 2'd0);

  a_head_rotation : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    head_valid |-> head_rotation == queue_rotation[read_index]);
`endif

endmodule
