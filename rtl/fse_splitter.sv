// ============================================================================
// fse_splitter.sv : cuts strings into lines, head and tail marking,
//                   combined boundary lines
// ============================================================================

module fse_splitter
  import fse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Head of the request queue
  input  logic                         head_valid,
  output logic                         head_pop,
  input  logic [ID_BITS-1:0]           head_id,
  input  logic                         head_copy,
  input  logic [2:0]                   head_reason,
  input  logic [PAGE_BITS-1:0]         head_page,
  input  logic [OFFSET_BITS-1:0]       head_start,
  input  logic [OFFSET_BITS-1:0]       head_end,
  input  logic [LENGTH_BITS-1:0]       head_length,
  input  logic                         head_partial,
  input  logic [2:0]                   head_bank,
  input  logic                         head_spans,
  input  logic                         head_final_spans,
  input  logic                         head_source_ahead,
  input  logic                         head_one_line,
  input  logic                         head_two_lines,
  input  logic                         head_joins,
  input  logic [7:0]                   head_beats,
  input  logic [2:0]                   head_pattern_last,

  // Beat buffer
  input  logic [1:0]                   beat_count,
  output logic [1:0]                   beat_pop,
  output logic                         beat_flush,

  // Aligner control
  output logic                         low_absent,
  output logic                         copy,
  output logic                         string_load,
  output logic                         string_second,
  output logic                         pattern_advance,
  output logic [2:0]                   pattern_last,
  output logic [1:0]                   next_skip,
  output logic                         next_low_absent,

  // String slots and interrupt
  input  logic [SLOT_BITS-1:0]         slot_free_index,
  input  logic                         slots_full,
  input  logic                         slots_empty,
  input  logic                         interrupt,

  // Line offered for dispatch
  output logic                         line_ready,
  output logic [2:0]                   line_bank,
  output logic [LINE_BITS-1:0]         line_address,
  output logic                         line_kind,
  output logic [5:0]                   line_first,
  output logic [5:0]                   line_last,
  output logic [SLOT_BITS-1:0]         line_string,
  output logic                         line_final,
  output logic                         line_opens,
  output logic                         line_combined,
  output logic                         next_valid,
  output logic [2:0]                   next_bank,
  input  logic                         go,

  // String being cut
  output logic [ID_BITS-1:0]           string_id,
  output logic [LENGTH_BITS-1:0]       string_length,
  output logic                         stop,
  output logic [SLOT_BITS-1:0]         stop_slot,
  output logic [LENGTH_BITS-1:0]       stop_bytes,

  // Answers from the head of the splitter
  output logic                         answer_valid,
  output logic [1:0]                   answer_status,
  output logic [2:0]                   answer_reason,
  output logic [ID_BITS-1:0]           answer_id,
  output logic                         fallback_answered,
  output logic                         busy
);

  // ==========================================================================
  // Current string
  // ==========================================================================

  logic                   take;
  logic                   string_clk;
  logic                   current_valid;
  logic                   current_started;
  logic [7:0]             current_beats;
  logic [INDEX_BITS-1:0]  current_line;
  logic                   current_first;
  logic                   current_final;
  logic                   current_low_absent;
  logic [SLOT_BITS-1:0]   current_slot;
  logic [ID_BITS-1:0]     current_id;
  logic                   current_copy;
  logic [2:0]             current_reason;
  logic [PAGE_BITS-1:0]   current_page;
  logic [OFFSET_BITS-1:0] current_start;
  logic [OFFSET_BITS-1:0] current_end;
  logic [LENGTH_BITS-1:0] current_length;
  logic                   current_partial;
  logic                   current_parity;
  logic                   current_spans;
  logic                   current_final_spans;
  logic [2:0]             current_pattern_last;

  assign head_pop = take & head_valid;

  fse_clock_gate u_string_gate (
    .clk_in      (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .clk_out     (string_clk)
  );

  always_ff @(posedge string_clk) begin
    current_id           <= head_id;
    current_copy         <= head_copy;
    current_reason       <= head_reason;
    current_page         <= head_page;
    current_start        <= head_start;
    current_end          <= head_end;
    current_length       <= head_length;
    current_partial      <= head_partial;
    current_parity       <= ^head_page;
    current_spans        <= head_spans;
    current_final_spans  <= head_final_spans;
    current_pattern_last <= head_pattern_last;
  end

  // ==========================================================================
  // Line of the current string
  // ==========================================================================

  logic                  normal;
  logic                  line_offered;
  logic [INDEX_BITS-1:0] following_line;
  logic                  high_needed;
  logic [1:0]            beats_needed;
  logic [1:0]            beats_used;
  logic                  combine;

  assign normal     = current_valid && current_reason == FB_NONE;
  assign line_final = current_final;
  assign line_first = current_first ? current_start[5:0] : 6'd0;
  assign line_last  = current_final && !combine ? current_end[5:0] : 6'd63;

  // Ragged lines are read for ownership unless PARTIAL is set. A combined
  // line covers its line whole, so it is requested ownership only.
  assign line_kind    = (line_first != 6'd0 || line_last != 6'd63) && !current_partial;
  assign line_address = {current_page, current_line};

  // The page parity is kept with the string, so the bank follows from the
  // line index alone
  assign line_bank     = {current_line[2] ^ current_parity, current_line[1:0]};
  assign line_opens    = ~current_started;
  assign line_string   = current_started ? current_slot : slot_free_index;
  assign line_combined = combine;

  // Source beats. Every line reads its low beat but a head line that has
  // none, and reads the high beat only where its last byte reaches it.
  assign low_absent   = current_low_absent;
  assign high_needed  = current_copy & (current_final ? current_final_spans : current_spans);
  assign beats_needed = 2'(current_copy && !low_absent) + 2'(high_needed);
  assign beats_used   = 2'(current_copy && !low_absent) + 2'(line_final && high_needed);

  assign line_offered = normal & ~interrupt & (current_started | ~slots_full);
  assign line_ready   = line_offered & (beat_count >= beats_needed);

  // ==========================================================================
  // Combined boundary line
  // ==========================================================================

  // The last line of a started string is sent once with the first line of
  // the string at the queue head, when the two share it and their bytes
  // meet under one PARTIAL setting (found as the head was queued), the head
  // string goes on past it, and its source beats are in
  logic                  head_normal;
  logic                  head_low_absent;
  logic [1:0]            head_beats_needed;
  logic [1:0]            head_beats_used;
  logic [2:0]            pair_beats;
  logic [2:0]            head_second_bank;

  assign head_normal       = head_valid && head_reason == FB_NONE;
  assign head_low_absent   = head_copy & ~head_source_ahead;
  assign head_beats_needed = 2'(head_copy && !head_low_absent) + 2'(head_copy && head_spans);
  assign head_beats_used   = 2'(head_copy && !head_low_absent);
  assign pair_beats        = 3'(beats_needed) + 3'(head_beats_needed);

  assign combine = line_offered
                 & current_final
                 & current_started
                 & head_normal
                 & head_joins
                 & ~head_one_line
                 & ~slots_full
                 & (pair_beats <= 3'(beat_count));

  // The head string's beats follow those of the last line
  assign next_skip       = beats_needed;
  assign next_low_absent = head_low_absent;

  // Bank of the line after this one, for the slot look-ahead. After a
  // combined line it is the head string's second line, in the same page.
  assign following_line   = current_line + INDEX_BITS'(1);
  assign head_second_bank = {head_bank[2] ^ (head_bank[1] & head_bank[0]), head_bank[1:0] + 2'd1};

  always_comb begin
    if (combine)
      next_bank = head_second_bank;
    else if (current_final)
      next_bank = head_bank;
    else
      next_bank = {following_line[2] ^ current_parity, following_line[1:0]};
  end

  assign next_valid = normal & (~current_final | head_normal);

  // ==========================================================================
  // Fallback, stop and answers
  // ==========================================================================

  logic fallback;
  logic discard;
  logic answer_fallback;
  logic answer_stopped;
  logic finish;

  assign fallback        = current_valid && current_reason != FB_NONE && !interrupt;
  assign discard         = fallback && current_beats != 8'd0 && beat_count != 2'd0;
  assign answer_fallback = fallback && current_beats == 8'd0 && slots_empty;
  assign answer_stopped  = current_valid & interrupt & ~current_started & slots_empty;
  assign stop            = current_valid & interrupt & current_started;

  assign answer_valid      = answer_fallback | answer_stopped;
  assign answer_status     = answer_stopped ? RSP_STOPPED : RSP_FALLBACK;
  assign answer_reason     = answer_stopped ? FB_NONE : current_reason;
  assign answer_id         = current_id;
  assign fallback_answered = answer_valid && current_reason != FB_NONE;

  // Committed bytes run to the end of the last line sent
  assign stop_slot  = current_slot;
  assign stop_bytes = {1'b0, current_line, 6'd0} - {1'b0, current_start};

  assign finish = (go & line_final) | stop | answer_valid;
  assign take   = ~current_valid | finish;

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_started <= 1'b0;
      current_beats   <= 8'd0;
    end else if (take) begin
      current_valid   <= head_valid;
      current_started <= string_second;
      current_beats   <= head_beats;
    end else begin
      if (go)
        current_started <= 1'b1;
      if (discard)
        current_beats <= current_beats - 8'd1;
    end
  end

  // After a combined line the head string goes on at its second line
  always_ff @(posedge clk) begin
    if (head_pop && string_second) begin
      current_line       <= head_start[OFFSET_BITS-1:6] + INDEX_BITS'(1);
      current_first      <= 1'b0;
      current_final      <= head_two_lines;
      current_low_absent <= 1'b0;
    end else if (head_pop) begin
      current_line       <= head_start[OFFSET_BITS-1:6];
      current_first      <= 1'b1;
      current_final      <= head_one_line;
      current_low_absent <= head_low_absent;
    end else if (go) begin
      current_line       <= following_line;
      current_first      <= 1'b0;
      current_final      <= following_line == current_end[OFFSET_BITS-1:6];
      current_low_absent <= 1'b0;
    end
  end

  // A combined line opens the head string's slot
  always_ff @(posedge clk) begin
    if (go)
      current_slot <= combine ? slot_free_index : line_string;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign beat_pop        = go ? beats_used + (combine ? head_beats_used : 2'd0) : 2'(discard);
  assign beat_flush      = interrupt;
  assign copy            = current_copy;
  assign string_load     = head_pop;
  assign string_second   = go & combine;
  assign pattern_advance = go & ~current_copy;
  assign pattern_last    = current_pattern_last;
  assign string_id       = current_id;
  assign string_length   = current_length;
  assign busy            = current_valid;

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

  a_go_ready : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    go |-> line_ready);

  a_bank : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    normal |-> line_bank == bank_of(line_address));

  a_one_answer : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(go && answer_valid));

  // A combined line is the last line of the string whose slot was opened
  // last, covers its line whole and is requested ownership only
  a_combined_slot : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    combine |-> current_slot + SLOT_BITS'(1) == slot_free_index && line_string == current_slot);

  a_combined_whole : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    combine |-> line_first == 6'd0 && line_last == 6'd63 && line_kind == KIND_OWN && line_final && !line_opens);

  a_combined_quiet : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    combine |-> !interrupt && !slots_full && head_pop == go);

  a_combined_beats : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    go |-> beat_pop <= beat_count);

  // The join found as the head was queued holds for the string being cut
  a_combined_join : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    combine |-> head_page == current_page
                && head_start[OFFSET_BITS-1:6] == current_end[OFFSET_BITS-1:6]
                && {1'b0, head_start[5:0]} <= {1'b0, current_end[5:0]} + 7'd1
                && head_partial == current_partial);

  a_combined_missed : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    line_offered && current_final && current_started && head_normal && !head_one_line && !slots_full
    && pair_beats <= 3'(beat_count)
    && head_page == current_page
    && head_start[OFFSET_BITS-1:6] == current_end[OFFSET_BITS-1:6]
    && {1'b0, head_start[5:0]} <= {1'b0, current_end[5:0]} + 7'd1
    && head_partial == current_partial |-> combine);
`endif

endmodule
