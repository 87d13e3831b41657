// ============================================================================
// fse_tb.sv : self-checking top-level testbench of fse_top
// ============================================================================

module fse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fse_pkg::*;
  import fse_model_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk  = 1'b0;
  logic tclk = 1'b0;
  real  period_ns;

  logic                    rst_n;
  logic                    test_mode;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  logic                    req_valid;
  logic                    req_ready;
  logic [1:0]              req_type;
  logic [ID_BITS-1:0]      req_id;
  logic [PAGE_BITS-1:0]    req_page;
  logic [11:0]             req_offset;
  logic [LENGTH_BITS-1:0]  req_length;
  logic [2:0]              req_memtype;
  logic                    req_fault;
  logic [63:0]             req_pattern;
  logic [3:0]              req_pattern_len;
  logic [5:0]              req_src_offset;
  logic [3:0]              req_cfg_addr;
  logic [31:0]             req_cfg_data;

  logic                    sd_valid;
  logic                    sd_ready;
  logic [DATA_BITS-1:0]    sd_data;

  logic                    rsp_valid;
  logic [ID_BITS-1:0]      rsp_id;
  logic [1:0]              rsp_status;
  logic [2:0]              rsp_reason;
  logic [LENGTH_BITS-1:0]  rsp_bytes;

  logic                    intr_req;
  logic                    intr_ack;
  logic [LENGTH_BITS-1:0]  intr_bytes;

  logic                    l2_req_valid;
  logic                    l2_req_kind;
  logic [TAG_BITS-1:0]     l2_req_tag;
  logic [LINE_BITS-1:0]    l2_req_line;
  logic                    l2_req_credit;

  logic                    l2_gnt_valid;
  logic [TAG_BITS-1:0]     l2_gnt_tag;
  logic [DATA_BITS-1:0]    l2_gnt_data;
  logic                    l2_gnt_credit;

  logic                    l2_wr_valid;
  logic [LINE_BITS-1:0]    l2_wr_line;
  logic [DATA_BITS-1:0]    l2_wr_data;
  logic [BYTES-1:0]        l2_wr_be;
  logic                    l2_wr_credit;

  logic                    snp_valid;
  logic [ADDR_BITS-1:0]    snp_addr;
  logic                    snp_rsp_valid;
  logic                    snp_rsp_hit;
  logic                    l2_link_ready;

  // Snoop driven by the clocked L2 model, or in the first cycle of the link
  logic                    snoop_valid_q;
  logic [ADDR_BITS-1:0]    snoop_addr_q;
  logic                    snoop_first_valid;
  logic [ADDR_BITS-1:0]    snoop_first_addr;

  // Inputs change on the falling edge, away from the design's clock tree
  logic                          rst_n_next;
  logic                          req_valid_next;
  logic [1:0]                    req_type_next;
  logic [ID_BITS-1:0]            req_id_next;
  logic [PAGE_BITS-1:0]          req_page_next;
  logic [11:0]                   req_offset_next;
  logic [LENGTH_BITS-1:0]        req_length_next;
  logic [2:0]                    req_memtype_next;
  logic                          req_fault_next;
  logic [63:0]                   req_pattern_next;
  logic [3:0]                    req_pattern_len_next;
  logic [5:0]                    req_src_offset_next;
  logic [3:0]                    req_cfg_addr_next;
  logic [31:0]                   req_cfg_data_next;
  logic                          sd_valid_next;
  logic [DATA_BITS-1:0]          sd_data_next;
  logic                          intr_req_next;
  logic                          l2_req_credit_next;
  logic                          l2_wr_credit_next;
  logic                          l2_gnt_valid_next;
  logic [TAG_BITS-1:0]           l2_gnt_tag_next;
  logic [DATA_BITS-1:0]          l2_gnt_data_next;
  logic                          snoop_valid_q_next;
  logic [ADDR_BITS-1:0]          snoop_addr_q_next;

  always @(negedge clk) begin
    rst_n            <= rst_n_next;
    req_valid        <= req_valid_next;
    req_type         <= req_type_next;
    req_id           <= req_id_next;
    req_page         <= req_page_next;
    req_offset       <= req_offset_next;
    req_length       <= req_length_next;
    req_memtype      <= req_memtype_next;
    req_fault        <= req_fault_next;
    req_pattern      <= req_pattern_next;
    req_pattern_len  <= req_pattern_len_next;
    req_src_offset   <= req_src_offset_next;
    req_cfg_addr     <= req_cfg_addr_next;
    req_cfg_data     <= req_cfg_data_next;
    sd_valid         <= sd_valid_next;
    sd_data          <= sd_data_next;
    intr_req         <= intr_req_next;
    l2_req_credit    <= l2_req_credit_next;
    l2_wr_credit     <= l2_wr_credit_next;
    l2_gnt_valid     <= l2_gnt_valid_next;
    l2_gnt_tag       <= l2_gnt_tag_next;
    l2_gnt_data      <= l2_gnt_data_next;
    snoop_valid_q    <= snoop_valid_q_next;
    snoop_addr_q     <= snoop_addr_q_next;
  end

  assign snp_valid = snoop_valid_q | snoop_first_valid;
  assign snp_addr  = snoop_first_valid ? snoop_first_addr : snoop_addr_q;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial forever #5ns tclk = ~tclk;

  fse_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tclk            (tclk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_type        (req_type),
    .req_id          (req_id),
    .req_page        (req_page),
    .req_offset      (req_offset),
    .req_length      (req_length),
    .req_memtype     (req_memtype),
    .req_fault       (req_fault),
    .req_pattern     (req_pattern),
    .req_pattern_len (req_pattern_len),
    .req_src_offset  (req_src_offset),
    .req_cfg_addr    (req_cfg_addr),
    .req_cfg_data    (req_cfg_data),
    .sd_valid        (sd_valid),
    .sd_ready        (sd_ready),
    .sd_data         (sd_data),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_status      (rsp_status),
    .rsp_reason      (rsp_reason),
    .rsp_bytes       (rsp_bytes),
    .intr_req        (intr_req),
    .intr_ack        (intr_ack),
    .intr_bytes      (intr_bytes),
    .l2_req_valid    (l2_req_valid),
    .l2_req_kind     (l2_req_kind),
    .l2_req_tag      (l2_req_tag),
    .l2_req_line     (l2_req_line),
    .l2_req_credit   (l2_req_credit),
    .l2_gnt_valid    (l2_gnt_valid),
    .l2_gnt_tag      (l2_gnt_tag),
    .l2_gnt_data     (l2_gnt_data),
    .l2_gnt_credit   (l2_gnt_credit),
    .l2_wr_valid     (l2_wr_valid),
    .l2_wr_line      (l2_wr_line),
    .l2_wr_data      (l2_wr_data),
    .l2_wr_be        (l2_wr_be),
    .l2_wr_credit    (l2_wr_credit),
    .snp_valid       (snp_valid),
    .snp_addr        (snp_addr),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_hit     (snp_rsp_hit),
    .l2_link_ready   (l2_link_ready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    op_t  op;
    cfg_t cfg;
    int   reason;
    int   first_record;
    int   records;
    int   accept_cycle;
    int   beat_end;
    int   slot;
    logic [ID_BITS-1:0] id;
    int   beat_first;
    bit   config_before;
    bit   answered;
    int   answer_cycle;
    bit   stopped_empty;
    int   cut_floor;
  } string_t;

  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int record;
    int request_cycle;
    int ready;
    bit snooped;
    int released;
  } pending_grant_t;

  typedef struct {
    int    cycle;
    line_t line;
    int    outcome;
    int    label;
    int    record;
    bit    store;
    data_t store_data;
  } snoop_t;

  typedef struct {
    int    cycle;
    logic [ADDR_BITS-1:0] addr;
  } planned_snoop_t;

  typedef struct {
    line_t line;
    int    since;
    int    credit_cycles;
    bit    store;
    data_t store_data;
    int    string_index;
    int    record;
  } wait_t;

  // A store of the other core, final once the engine's string is answered
  typedef struct {
    int    string_index;
    line_t line;
    data_t data;
  } late_store_t;

  localparam int EXPECT_EITHER = 0;
  localparam int EXPECT_HIT    = 1;
  localparam int EXPECT_MISS   = 2;

  localparam int LABEL_NONE      = 0;
  localparam int LABEL_OWNED     = 1;
  localparam int LABEL_REQUESTED = 2;
  localparam int LABEL_WAITING   = 3;
  localparam int LABEL_SHARED    = 4;
  localparam int LABEL_DRAINING  = 5;
  localparam int LABELS          = 6;

  // Cycles from an older copy's request at the port to its younger copy being offered, and the
  // cycles with request credits in hand within which that copy must be requested
  localparam int COPY_WAKE_MARGIN = 8;
  localparam int COPY_WAKE_LIMIT  = 1000;

  // The documents give no latency from a packet taken at req_ to its string at the head of the
  // request queue. A shared line is held to one combined line only when the later string was taken
  // at least this many cycles before the earlier string's last line could be cut, and a nearer pair
  // may go either way.
  localparam int CUT_MARGIN = 8;

  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_NEWEST = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int ORDER_BURST  = 3;
  localparam int ORDER_BOOKED = 4;

  // Write-outs counted late in a long run, once the start-up backlog has settled
  localparam int LATE_WINDOW_FROM   = 3000;
  localparam int LATE_WINDOW_CYCLES = 4000;

  string       test_name;
  bit          trace;
  int          seed;
  int          cycle;
  int          errors;
  int          max_cycles;
  int          last_progress;
  logic [63:0] rng_state;

  // Core model
  op_t         program_q[$];
  op_t         resend_q[$];
  op_t         restart_q[$];
  bit          presenting;
  op_t         presented_op;
  int          presented_beat_end;
  logic [ID_BITS-1:0] presented_id;
  logic [ID_BITS-1:0] next_id;
  data_t       beat_q[$];
  int          beats_pushed;
  int          beats_taken;
  cfg_t        cfg;
  string_t     strings[$];
  int          next_answer;
  int          fallbacks_open;
  bit          reset_request;
  int          req_rate;
  int          sd_rate;
  int          sd_burst;
  bit          wait_fallback;

  // Interrupt
  int          intr_state;
  int          intr_at_cycle;
  int          intr_at_requests;
  int          intr_hold;
  int          intr_hold_count;
  int          intr_low_count;
  bit          intr_prev;
  int          intr_high_edges;
  int          episode_stops;
  int          episode_first_bytes;
  int          episode_ack_bytes;
  int          episodes;

  // Reference model
  record_t     records[$];
  int          line_q[line_t][$];
  data_t       ref_mem[line_t];
  int          urgent_q[$];

  // Order between strings: every line of the strings below order_floor, and the first order_line
  // lines of string order_floor, were granted. open_from[s] is the last of those grants for string s.
  int          order_floor;
  int          order_line;
  int          order_last_grant;
  int          open_from[$];

  // L2 model
  data_t       mem[line_t];
  data_t       shadow[line_t];
  bit          owned[line_t];
  int          last_write[line_t];
  int          tag_busy[logic [TAG_BITS-1:0]];
  pending_grant_t gnt_pool[$];
  bit          gnt_booked[int];
  int          req_out;
  int          wr_out;
  int          req_credit_due[$];
  int          wr_credit_due[$];
  int          gnt_credits;
  int          gnt_return_q[$];
  int          gnt_edges[$];
  int          grants_taken;
  int          gnt_credits_back;
  int          last_gnt_cycle;
  int          last_gnt_bank;
  bit          last_gnt_rfo;
  int          lat_min;
  int          lat_max;
  int          gnt_order;
  int          turn_cycles;
  int          turn_latency;
  int          burst_timeout;
  int          req_credit_delay;
  int          wr_credit_delay;
  bit          req_credit_hold;
  bit          wr_credit_hold;
  int          gnt_credit_lag;
  int          race_grant_snoop;
  int          race_snoop_grant;

  // Snoops
  snoop_t      snoop_due[$];
  planned_snoop_t snoop_plan[$];
  planned_snoop_t race_q[$];
  wait_t       waits[$];
  int          snoop_rate;
  line_t       recent_requests[$];
  line_t       recent_writes[$];
  line_t       recent_accepts[$];
  bit          first_snoop_armed;
  bit          link_seen;

  // Other core and directed checks
  data_t       other_store[line_t];
  late_store_t late_stores[$];
  int          other_stores_done;
  int          watch_bank;
  int          watch_from;
  line_t       watch_line;
  bit          watch_seen;
  int          last_request_cycle;
  int          intr_after_accept;

  // Round-robin offers and entry contents seen on the request port
  int          offer_pointer[BANKS][2];
  int          pending_floor;
  line_t       entry_line_seen[BANKS][LINES_PER_BANK];
  bit          entry_line_known[BANKS][LINES_PER_BANK];
  logic [LINES_PER_BANK-1:0] chain_entries[BANKS];
  logic [LINES_PER_BANK-1:0] held_entries[BANKS];
  logic [LINES_PER_BANK-1:0] spaced_entries[BANKS];
  int          last_slot_entry[BANKS];

  // Reset tracking
  int          rst_low_edges;
  int          rst_high_edges;
  bit          l2_ignore;
  bit          reset_settled;
  bit          reset_acted;
  int          reset_start;
  int          ready_low_until;
  int          shortest_reset;
  bit          link_fell;

  // Counters and coverage
  int          total_requests;
  int          total_writes;
  int          total_grants;
  int          total_snoops;
  int          total_responses;
  int          first_request_cycle;
  int          window_start;
  int          window_requests;
  int          window_blocked;
  int          window_strings;
  int          window_strings_max;
  bit          window_done;
  bit          measure_window;
  bit          late_window_armed;
  int          late_window_start;
  int          late_window_writes;
  int          hits_by_label[LABELS];
  int          hits_by_bank[BANKS];
  int          must_hits;
  int          must_misses;
  int          reason_seen[8];
  int          status_seen[4];
  int          stopped_partial;
  int          race_grant_snoop_seen;
  int          race_snoop_grant_seen;
  int          same_cycle_race_seen;
  int          req_exhausted;
  int          wr_exhausted;
  int          gnt_exhausted;
  int          req_credit_meet;
  int          wr_credit_meet;
  int          rfo_pairs;
  int          bank_full_seen;
  int          waits_done;
  int          first_cycle_req;
  int          first_cycle_sd;
  int          first_cycle_snoop;
  int          first_cycle_intr;
  int          outstanding_by_bank[BANKS];
  int          closed_rfo_by_bank[BANKS];
  int          closed_rfo_seen;
  int          grants_ahead;
  int          held_writes;
  int          wait_grants;
  int          deferred_requests;
  int          deferred_grants;
  int          most_copies;
  int          shared_waits;
  int          younger_copies;
  int          longest_release;
  int          defer_min;
  int          defer_max;

  // Shared boundary lines
  int          last_intr_cycle;
  bit          config_since_string;
  int          beat_cycle[int];
  int          held_watch[$];
  int          shared_pairs;
  int          combined_lines;
  int          combined_kinds[4];
  int          combined_overlap;
  int          combined_adjacent;
  int          combined_last_byte;
  int          combined_partial;
  int          combined_not_rfo;
  int          combined_younger;
  int          combined_held;
  int          combined_written;
  int          combined_snoop_requested;
  int          combined_snoop_granted;
  int          combined_stopped_later;
  int          combined_in_reset;
  int          must_pairs;
  int          two_copies[PAIR_RULES];
  int          two_copies_late_request;
  int          two_copies_late_data;
  int          one_line_copies[2];
  int          later_granted_first;
  int          fallback_after_shared[8];
  int          fallback_copy_after_shared;
  int          stopped_before_shared;
  int          slots_full_combined;
  int          ring_checks;
  int          copies_of_combined;
  int          sd_stop_at;
  string       plant;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Every draw is a statement of its own and never an operand of &&, || or ?:, because
  // simulators order the calls in one expression differently and Verilator can evaluate both sides.
  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Associative arrays are read only behind a separate exists(), because Verilator may read
  // both arms of a conditional, and a read of a missing key inserts it with a default value.
  function automatic data_t memory_line(input line_t line);
    if (mem.exists(line))
      return mem[line];
    return initial_line(line);
  endfunction

  function automatic data_t reference_line(input line_t line);
    if (ref_mem.exists(line))
      return ref_mem[line];
    return initial_line(line);
  endfunction

  function automatic bit is_owned(input line_t line);
    if (owned.exists(line))
      return owned[line];
    return 1'b0;
  endfunction

  function automatic bit written_recently(input line_t line);
    if (last_write.exists(line))
      return last_write[line] >= cycle - 16;
    return 1'b0;
  endfunction

  // No older line of its address in flight, and none written out lately enough to make it a
  // younger copy, whose kind and hold differ
  function automatic bit line_unheld(input int r);
    line_t line;
    line = records[r].line;
    if (!line_q.exists(line) || line_q[line][0] != r || pair_open(r))
      return 1'b0;
    if (last_write.exists(line))
      return last_write[line] < cycle - 20 && !may_be_copy(r);
    return 1'b1;
  endfunction

  // An older copy written out shortly before the line reached its bank may still have had its entry
  function automatic bit may_be_copy(input int r);
    line_t line;
    line = records[r].line;
    if (!last_write.exists(line))
      return 1'b0;
    return last_write[line] >= strings[records[r].string_index].accept_cycle - 16;
  endfunction

  // A shared line whose first request has not yet chosen between one combined line and two copies
  function automatic bit pair_open(input int r);
    if (records[r].pair_next >= 0)
      return !records[records[r].pair_next].pair_decided;
    if (records[r].pair_prev >= 0)
      return !records[r].pair_decided;
    return 1'b0;
  endfunction

  // A younger copy whose older copy's request left at least `margin` cycles ago. Once the older
  // copies have all left, the line is still a copy if it reached its bank before the last of them.
  function automatic bit copy_released(input int r, input int margin);
    line_t line;
    int older;
    line = records[r].line;
    if (!records[r].younger || !line_q.exists(line) || pair_open(r))
      return 1'b0;
    older = -1;
    for (int i = 1; i < line_q[line].size(); i++)
      if (line_q[line][i] == r)
        older = line_q[line][i - 1];
    if (older >= 0)
      return records[older].state != REC_PENDING && records[older].req_cycle >= 0
          && records[older].req_cycle + margin <= cycle;
    if (line_q[line][0] != r || !last_write.exists(line) || last_write[line] + margin > cycle)
      return 1'b0;
    return records[r].dispatched_by >= 0 && records[r].dispatched_by <= last_write[line];
  endfunction

  // ==========================================================================
  // String slots
  // ==========================================================================

  // Fallbacks and strings stopped before their first line take no slot
  function automatic bit takes_slot(input int s);
    return strings[s].reason == FB_NONE && !(strings[s].answered && strings[s].stopped_empty);
  endfunction

  // Slots are taken in a ring, so a string's slot follows from any neighbour's that is known
  function automatic int slot_guess(input int s);
    int steps;
    if (strings[s].slot >= 0)
      return strings[s].slot;
    steps = 0;
    for (int j = s - 1; j >= 0; j--) begin
      if (!takes_slot(j))
        continue;
      steps++;
      if (strings[j].slot >= 0)
        return (strings[j].slot + steps) % STRING_SLOTS;
    end
    steps = 0;
    for (int j = s + 1; j < strings.size(); j++) begin
      if (!takes_slot(j))
        continue;
      steps++;
      if (strings[j].slot >= 0)
        return (strings[j].slot + STRING_SLOTS * 8 - steps) % STRING_SLOTS;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Order between strings
  // ==========================================================================

  // A grant presented in this cycle does not count yet, because the engine cannot have used it
  function automatic bit granted_through(input int r);
    if (records[r].state == REC_MERGED)
      r = records[r].merged_into;
    if (records[r].state == REC_WRITTEN || records[r].state == REC_DROPPED)
      return 1'b1;
    return records[r].state == REC_GRANTED && records[r].gnt_cycle < cycle;
  endfunction

  task automatic advance_order();
    int r;
    while (order_floor < strings.size()) begin
      while (order_line < strings[order_floor].records) begin
        r = strings[order_floor].first_record + order_line;
        if (records[r].state == REC_MERGED)
          r = records[r].merged_into;
        else if (records[r].state == REC_PENDING && records[r].pair_prev >= 0 && records[records[r].pair_prev].provisional)
          r = records[r].pair_prev;
        if (!granted_through(r))
          return;
        if (records[r].gnt_cycle > order_last_grant)
          order_last_grant = records[r].gnt_cycle;
        order_line++;
      end
      order_floor++;
      order_line = 0;
      open_from.push_back(order_last_grant);
    end
  endtask

  task automatic reset_order();
    order_floor      = 0;
    order_line       = 0;
    order_last_grant = cycle;
    open_from.delete();
    open_from.push_back(cycle);
  endtask

  // The string whose line a record is for the order rule. A copy alone that may still prove to be
  // a combined line leaves only once the later string is open.
  function automatic int order_string(input int r);
    if (records[r].provisional)
      return records[r].string_index + 1;
    return records[r].string_index;
  endfunction

  // Every older string granted through, at least `margin` cycles ago
  function automatic bit open_for(input int string_index, input int margin);
    if (string_index > order_floor)
      return 1'b0;
    return open_from[string_index] + margin <= cycle;
  endfunction

  function automatic data_t merge_be(input mask_t be, input data_t data, input data_t base);
    data_t result;
    for (int b = 0; b < BYTES; b++)
      result[8*b +: 8] = be[b] ? data[8*b +: 8] : base[8*b +: 8];
    return result;
  endfunction

  function automatic int first_difference(input data_t a, input data_t b, input mask_t care);
    for (int i = 0; i < BYTES; i++)
      if (care[i] && a[8*i +: 8] !== b[8*i +: 8])
        return i;
    return -1;
  endfunction

  function automatic bit work_pending();
    return program_q.size() != 0 || presenting || next_answer != strings.size()
        || gnt_pool.size() != 0 || line_q.num() != 0 || waits.size() != 0
        || snoop_due.size() != 0 || race_q.size() != 0 || snoop_plan.size() != 0
        || beat_q.size() != 0 || intr_state != 0;
  endfunction

  task automatic trace_ports();
    string text;
    text = "";
    if (rst_n !== 1'b1)
      text = {text, " rst"};
    if (l2_link_ready !== 1'b1)
      text = {text, " link-low"};
    if (req_valid)
      text = {text, $sformatf(" req(%0d,%0d)", req_type, req_ready)};
    if (sd_valid)
      text = {text, $sformatf(" sd(%0d)", sd_ready)};
    if (rsp_valid)
      text = {text, $sformatf(" rsp(id %0d st %0d rs %0d by %0d)", rsp_id, rsp_status, rsp_reason, rsp_bytes)};
    if (intr_req || intr_ack)
      text = {text, $sformatf(" intr(%0d ack %0d by %0d)", intr_req, intr_ack, intr_bytes)};
    if (l2_req_valid)
      text = {text, $sformatf(" l2req(%h k%0d t%h)", l2_req_line, l2_req_kind, l2_req_tag)};
    if (l2_gnt_valid)
      text = {text, $sformatf(" gnt(t%h d%h)", l2_gnt_tag, l2_gnt_data[31:0])};
    if (l2_wr_valid)
      text = {text, $sformatf(" wr(%h be %h)", l2_wr_line, l2_wr_be)};
    if (snp_valid)
      text = {text, $sformatf(" snp(%h)", snp_addr[ADDR_BITS-1:6])};
    if (snp_rsp_valid)
      text = {text, $sformatf(" snprsp(%0d)", snp_rsp_hit)};
    if (l2_req_credit || l2_wr_credit || l2_gnt_credit)
      text = {text, $sformatf(" cred(r%0d w%0d g%0d)", l2_req_credit, l2_wr_credit, l2_gnt_credit)};
    if (text != "")
      $display("%0d:%s", cycle, text);
  endtask

  // ==========================================================================
  // Reset and port checks
  // ==========================================================================

  task automatic check_reset_rules();
    if (rst_n && rst_low_edges != 0 && rst_low_edges < shortest_reset)
      shortest_reset = rst_low_edges;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_low_edges >= 24)
      reset_settled = 1'b1;

    // Reset episode: from rst_n first seen low until l2_link_ready rises
    if (rst_n !== 1'b1) begin
      if (reset_start < 0) begin
        reset_start = cycle;
        if (cycle + 6 > ready_low_until)
          ready_low_until = cycle + 6;
      end
      if (cycle + 2 > ready_low_until)
        ready_low_until = cycle + 2;
    end
    if (reset_start >= 0 && cycle == reset_start + 3)
      reset_acted = 1'b1;

    // West edge, from the cycle after rst_n is first seen low until its stage releases
    if (reset_start >= 0 && cycle > reset_start && cycle <= ready_low_until) begin
      if (req_ready !== 1'b0 || sd_ready !== 1'b0)
        fail($sformatf("req_ready %b sd_ready %b while the west edge is in reset (rst_n low at cycle %0d)",
                       req_ready, sd_ready, reset_start));
      if (cycle >= reset_start + 3 && rsp_valid === 1'b1)
        fail("response in reset");
      if (cycle >= reset_start + 3 && intr_ack !== 1'b0)
        fail("intr_ack high in reset");
    end

    // East edge: low by the third cycle, high only after every stage
    if (reset_start >= 0 && cycle >= reset_start + 3) begin
      if (cycle == reset_start + 3 && l2_link_ready !== 1'b0)
        fail($sformatf("l2_link_ready %b three cycles after rst_n was seen low", l2_link_ready));
      if (l2_link_ready === 1'b0)
        link_fell = 1'b1;
      if (l2_link_ready === 1'b1 && link_fell) begin
        if (rst_n !== 1'b1 || cycle <= ready_low_until)
          fail("l2_link_ready high before the west edge released");
        reset_start = -1;
        link_fell   = 1'b0;
      end else if (cycle == ready_low_until + 64) begin
        fail("l2_link_ready not back 64 cycles after the west edge released");
        reset_start = -1;
        link_fell   = 1'b0;
      end
    end
    if (reset_start < 0 && link_seen && l2_link_ready !== 1'b1)
      fail($sformatf("l2_link_ready %b with no reset", l2_link_ready));

    if (reset_acted && l2_link_ready === 1'b0) begin
      if (l2_req_valid !== 1'b0)
        fail("l2_req_valid while l2_link_ready is low");
      if (l2_wr_valid !== 1'b0)
        fail("l2_wr_valid while l2_link_ready is low");
      if (l2_gnt_credit !== 1'b0)
        fail("l2_gnt_credit while l2_link_ready is low");

      // A snoop presented before the reset may still be answered at the third cycle
      if (snp_rsp_valid !== 1'b0 && (reset_start < 0 || cycle >= reset_start + 4))
        fail("snp_rsp_valid while l2_link_ready is low");
    end

    // Control outputs are known once reset has reached every stage
    if (reset_settled) begin
      if ($isunknown({req_ready, sd_ready, rsp_valid, intr_ack, l2_req_valid, l2_gnt_credit,
                      l2_wr_valid, snp_rsp_valid, l2_link_ready}))
        fail("control output unknown after reset");
    end
    if (l2_link_ready === 1'b0 && l2_ignore)
      l2_ignore = 1'b0;
  endtask

  // ==========================================================================
  // L2 model: requests, write-outs, credits and snoop responses
  // ==========================================================================

  function automatic int cycles_apart(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  // Each request books a grant cycle of its own, drawn from the free cycles of its range. With
  // one request a cycle a range of lat_max - lat_min + 1 cycles always has one left. With
  // turn_cycles set, the banks take turns of that many cycles: the bank whose turn it is books
  // its earliest free cycle, and every other bank the free cycle nearest to turn_latency.
  task automatic book_grant(input int bank, output int ready);
    int free_cycles[$];
    int pick;
    int target;
    for (int c = cycle + lat_min; c <= cycle + lat_max; c++)
      if (!gnt_booked.exists(c))
        free_cycles.push_back(c);
    if (free_cycles.size() == 0) begin
      fail($sformatf("bench L2: no free grant cycle from %0d to %0d", cycle + lat_min, cycle + lat_max));
      ready = cycle + lat_max;
      return;
    end
    if (turn_cycles == 0) begin
      pick = random_range(0, free_cycles.size() - 1);
    end else begin
      target = bank == (cycle / turn_cycles) % BANKS ? cycle + lat_min : cycle + turn_latency;
      pick   = 0;
      foreach (free_cycles[i])
        if (cycles_apart(free_cycles[i], target) < cycles_apart(free_cycles[pick], target))
          pick = i;
    end
    ready = free_cycles[pick];
    gnt_booked[ready] = 1'b1;
  endtask

  task automatic l2_request();
    line_t line;
    logic [TAG_BITS-1:0] tag;
    int r;
    int slot_record;
    int bank;
    int ready;
    line = l2_req_line;
    tag  = l2_req_tag;
    total_requests++;
    last_progress = cycle;
    last_request_cycle = cycle;
    if (first_request_cycle < 0)
      first_request_cycle = cycle;
    if (measure_window && window_start >= 0 && cycle >= window_start && cycle < window_start + 2048)
      window_requests++;
    if (late_window_armed && late_window_start < 0)
      late_window_start = cycle + LATE_WINDOW_FROM;
    if ($isunknown({l2_req_kind, l2_req_tag, l2_req_line})) begin
      fail("l2_req_ fields unknown with l2_req_valid");
      return;
    end
    if (req_out >= REQ_CREDITS)
      fail($sformatf("request credit overdrawn: request for line %h with %0d outstanding", line, req_out));
    req_out++;
    if (l2_req_credit)
      req_credit_meet++;
    if (req_out == REQ_CREDITS)
      req_exhausted++;

    bank = int'(bank_of(line));
    if (int'(tag[7:5]) != bank)
      fail($sformatf("request tag %h names bank %0d, line %h is in bank %0d", tag, tag[7:5], line, bank));
    if (int'(tag[4:0]) >= LINES_PER_BANK)
      fail($sformatf("request tag %h names entry beyond LINES_PER_BANK", tag));
    if (tag_busy.exists(tag)) begin
      fail($sformatf("request tag %h reused while line %h is still in flight", tag,
                     records[tag_busy[tag]].line));
      return;
    end
    if (!line_q.exists(line)) begin
      fail($sformatf("request for line %h that no string covers", line));
      return;
    end
    r = request_record(line, int'(tag[TAG_BITS-1:8]));
    if (r < 0) begin
      fail($sformatf("request for line %h while every copy of it in flight has been requested", line));
      return;
    end
    resolve_pair(r, int'(tag[TAG_BITS-1:8]), l2_req_kind, slot_record);
    classify_copy(r, l2_req_kind);
    if (l2_req_kind !== records[r].rfo)
      fail($sformatf("request kind %0d for line %h of string %0d, expected %0d", l2_req_kind, line,
                     records[r].string_index, records[r].rfo));
    if (slot_record >= 0)
      check_string_slot(slot_record, int'(tag[TAG_BITS-1:8]));
    check_copy_order(r);
    check_offer_order(bank, int'(l2_req_kind), int'(tag[4:0]), r);
    entry_line_seen[bank][tag[4:0]]  = line;
    entry_line_known[bank][tag[4:0]] = 1'b1;
    records[r].state     = REC_REQUESTED;
    records[r].tag       = tag;
    records[r].req_cycle = cycle;

    // One grant buffer of each bank is kept free of lines whose strings are not open
    if (records[r].rfo && records[r].string_index > order_floor) begin
      records[r].closed_request = 1'b1;
      closed_rfo_by_bank[bank]++;
      closed_rfo_seen++;
      if (closed_rfo_by_bank[bank] > RFO_BUFFERS - 1)
        fail($sformatf("bank %0d: read for ownership of line %h makes %0d lines of strings not open in grant buffers",
                       bank, line, closed_rfo_by_bank[bank]));
    end
    tag_busy[tag] = r;
    outstanding_by_bank[bank]++;
    if (outstanding_by_bank[bank] >= LINES_PER_BANK)
      bank_full_seen++;
    if (gnt_order == ORDER_BOOKED)
      book_grant(bank, ready);
    else
      ready = cycle + random_range(lat_min, lat_max);
    gnt_pool.push_back('{tag: tag, record: r, request_cycle: cycle,
                         ready: ready, snooped: 1'b0, released: -1});
    req_credit_due.push_back(cycle + req_credit_delay);
    recent_requests.push_back(line);
    if (recent_requests.size() > 48)
      void'(recent_requests.pop_front());
  endtask

  // Copies of one line that wait for their requests: the one whose string holds the request's slot,
  // else the oldest whose string has no slot seen yet, else the oldest
  function automatic int request_record(input line_t line, input int slot);
    int any;
    int unknown;
    any     = -1;
    unknown = -1;
    for (int i = 0; i < line_q[line].size(); i++) begin
      int r;
      int known;
      r = line_q[line][i];
      if (records[r].state != REC_PENDING)
        continue;
      known = slot_guess(records[r].string_index);
      if (known == slot)
        return r;
      if (any < 0)
        any = r;
      if (unknown < 0 && known < 0)
        unknown = r;
    end
    return unknown >= 0 ? unknown : any;
  endfunction

  // The first request of a shared line is the combined line or the earlier string's copy alone,
  // and either carries the earlier string's slot. A combined line is never read for ownership, so
  // a read for ownership is the copy alone, and an ownership-only request where the copy alone would
  // be read for ownership is the combined line. Otherwise the copy alone is assumed until the
  // write-out shows whose bytes the line carries.
  task automatic resolve_pair(inout int r, input int slot, input bit kind, output int slot_record);
    int earlier;
    int later;
    bit alone_rfo;
    slot_record = r;
    records[r].rfo_request = kind;

    // The later string's copy after the earlier one's, which may still be the first request of the
    // line that it shares with the string after it
    if (records[r].pair_prev >= 0 && !records[r].pair_decided && records[records[r].pair_prev].state != REC_PENDING)
      take_two_copies(records[r].pair_prev, r);
    if (records[r].pair_prev >= 0 && !records[r].pair_decided) begin
      earlier = records[r].pair_prev;
      later   = r;
    end else if (records[r].pair_next >= 0 && !records[records[r].pair_next].pair_decided) begin
      earlier = r;
      later   = records[r].pair_next;
    end else begin
      return;
    end
    if (records[earlier].state != REC_PENDING) begin
      take_two_copies(earlier, later);
      return;
    end

    // The later string's slot on the first request of the line. Where the rules allow no combined
    // line, check_copy_order reports the later copy's request as early.
    if (r == later) begin
      if (records[later].pair_rule > PAIR_MUST)
        return;
      fail($sformatf("first request of line %h, shared by strings %0d and %0d, carries string %0d's slot %0d, but a combined line carries the earlier string's slot and a copy of the later string's line follows the earlier copy's request",
                     records[r].line, records[earlier].string_index, records[later].string_index,
                     records[later].string_index, slot));
      if (kind == 1'b0) begin
        records[later].pair_decided = 1'b1;
        take_combined(earlier, later, 1'b0);
        slot_record = -1;
      end
      return;
    end

    slot_record = earlier;
    alone_rfo = records[earlier].rfo && line_q[records[earlier].line][0] == earlier && !may_be_copy(earlier);
    if (kind == 1'b1 || (!alone_rfo && records[later].pair_rule > PAIR_MUST)) begin
      take_two_copies(earlier, later);
      return;
    end
    if (!alone_rfo) begin
      records[earlier].provisional = 1'b1;
      return;
    end
    records[later].pair_decided = 1'b1;
    take_combined(earlier, later, 1'b0);
    r = later;
  endtask

  // The beat on l2_wr_ agrees with the combined line in more of the later string's bytes than with
  // the earlier string's line alone, counting only bytes where the two differ
  function automatic bit carries_later(input int earlier, input int later);
    record_t joined;
    data_t alone;
    int votes;
    joined = combine_lines(records[earlier], records[later]);
    alone  = merge_be(records[earlier].mask, records[earlier].data, records[earlier].gnt_data);
    votes  = 0;
    for (int b = 0; b < BYTES; b++) begin
      if (!l2_wr_be[b] || !records[later].mask[b] || joined.data[8*b +: 8] === alone[8*b +: 8])
        continue;
      if (l2_wr_data[8*b +: 8] === joined.data[8*b +: 8])
        votes++;
      else if (l2_wr_data[8*b +: 8] === alone[8*b +: 8])
        votes--;
    end
    return votes > 0;
  endfunction

  // A copy alone that was assumed, settled by the bytes of its write-out
  task automatic settle_provisional(input int earlier);
    int later;
    later = records[earlier].pair_next;
    records[earlier].provisional = 1'b0;
    records[later].pair_decided  = 1'b1;
    if (carries_later(earlier, later)) begin
      take_combined(earlier, later, 1'b1);
      return;
    end
    take_two_copies(earlier, later);

    // A younger copy requested meanwhile was then requested ahead of the later string's copy
    for (int i = line_q[records[later].line].size() - 1; i >= 0 && line_q[records[later].line][i] != later; i--)
      if (records[later].state == REC_PENDING && records[line_q[records[later].line][i]].state != REC_PENDING)
        fail($sformatf("request for line %h of string %0d ahead of the copy of older string %0d",
                       records[later].line, records[line_q[records[later].line][i]].string_index,
                       records[later].string_index));
  endtask

  function automatic string pair_reason(input int rule);
    case (rule)
      PAIR_PARTIAL:  return "the strings differ in CTRL.PARTIAL";
      PAIR_ENDS:     return "the later string ends in that line";
      PAIR_ONE_LINE: return "the earlier string's last line is also its first";
      PAIR_GAP:      return "the strings leave a gap in the line";
      PAIR_BEATS:    return "the two lines read four source beats";
      default:       return "";
    endcase
  endfunction

  // One entry for both strings' bytes, kept as the later string's first line. The earlier string's
  // last line points to it and counts as granted and written with it. A combined line found only at
  // its write-out takes over the request and grant of the copy that was assumed.
  task automatic take_combined(input int earlier, input int later, input bit taken);
    line_t line;
    int k;
    op_t first;
    op_t second;
    record_t joined;
    line   = records[later].line;
    k      = records[earlier].string_index;
    first  = strings[k].op;
    second = strings[k + 1].op;
    if (records[later].pair_rule > PAIR_MUST)
      fail($sformatf("line %h of strings %0d and %0d sent as one combined line, but %s", line, k, k + 1,
                     pair_reason(records[later].pair_rule)));
    if (records[earlier].pair_prev >= 0 && !records[earlier].pair_decided)
      take_two_copies(records[earlier].pair_prev, earlier);
    joined = combine_lines(records[earlier], records[later]);
    if (taken) begin
      joined.state          = records[earlier].state;
      joined.tag            = records[earlier].tag;
      joined.req_cycle      = records[earlier].req_cycle;
      joined.gnt_cycle      = records[earlier].gnt_cycle;
      joined.gnt_data       = records[earlier].gnt_data;
      joined.marked         = records[earlier].marked;
      joined.urgent_from    = records[earlier].urgent_from;
      joined.closed_request = records[earlier].closed_request;
      joined.copy           = records[earlier].copy;
      joined.deferred       = records[earlier].deferred;
      joined.rfo_request    = records[earlier].rfo_request;
      tag_busy[joined.tag] = later;
      foreach (urgent_q[i])
        if (urgent_q[i] == earlier)
          urgent_q[i] = later;
      foreach (waits[i])
        if (waits[i].record == earlier)
          waits[i].record = later;
    end
    if (records[earlier].rfo && line_q[line][0] == earlier)
      combined_not_rfo++;
    records[later] = joined;
    records[later].merged_from   = earlier;
    records[earlier].merged_into = later;
    records[earlier].state       = REC_MERGED;
    for (int i = 0; i < line_q[line].size(); i++)
      if (line_q[line][i] == earlier) begin
        line_q[line].delete(i);
        break;
      end
    combined_lines++;
    combined_kinds[2 * int'(first.kind == REQ_COPY) + int'(second.kind == REQ_COPY)]++;
    if (second.offset % BYTES <= (first.offset + first.length - 1) % BYTES)
      combined_overlap++;
    else
      combined_adjacent++;
    if ((first.offset + first.length) % BYTES == 0)
      combined_last_byte++;
    if (strings[k + 1].cfg.partial)
      combined_partial++;
    if (records[later].pair_rule == PAIR_MUST)
      must_pairs++;
  endtask

  // Two copies where one combined line was due: string k + 1 was taken long before string k's last
  // line could be cut, with slots free and no interrupt since string k was taken
  task automatic take_two_copies(input int earlier, input int later);
    int k;
    int live;
    int first_beat;
    int decided;
    k = records[earlier].string_index;
    records[later].pair_decided  = 1'b1;
    records[earlier].provisional = 1'b0;
    two_copies[records[later].pair_rule]++;
    if (records[later].pair_rule == PAIR_ONE_LINE)
      one_line_copies[strings[k].cfg.partial]++;
    first_beat = strings[k + 1].beat_first;
    decided    = records[earlier].req_cycle >= 0 ? records[earlier].req_cycle : cycle;
    if (strings[k + 1].op.kind == REQ_COPY && records[later].pair_rule <= PAIR_MUST) begin
      if (!beat_cycle.exists(first_beat))
        two_copies_late_data++;
      else if (beat_cycle[first_beat] >= decided - 8)
        two_copies_late_data++;
    end
    if (records[later].pair_rule != PAIR_MUST)
      return;
    if (last_intr_cycle >= strings[k].accept_cycle)
      return;
    live = 0;
    for (int j = k; j >= 0; j--) begin
      if (strings[j].answered && strings[j].answer_cycle < records[later].pair_cut_floor)
        break;
      if (takes_slot(j))
        live++;
    end
    if (live > STRING_SLOTS - 2)
      return;
    must_pairs++;
    fail($sformatf("line %h of strings %0d and %0d sent as two copies, but string %0d was taken at cycle %0d and string %0d's last line was cut at cycle %0d at the earliest",
                   records[earlier].line, k, k + 1, k + 1, strings[k + 1].accept_cycle, k,
                   records[later].pair_cut_floor));
  endtask

  // A younger copy is requested ownership only and written out with its own byte enables. A line
  // whose older copy left just before it reached its bank may be taken either way.
  task automatic classify_copy(input int r, input bit kind);
    bit older;
    older = line_q[records[r].line][0] != r;
    if (older || (may_be_copy(r) && kind == 1'b0)) begin
      records[r].copy = 1'b1;
      records[r].rfo  = 1'b0;
      records[r].be   = records[r].mask;
    end
    if (older)
      younger_copies++;
  endtask

  task automatic check_string_slot(input int r, input int slot);
    int s;
    int expected;
    s = records[r].string_index;
    if (strings[s].slot < 0) begin
      expected = slot_guess(s);
      if (expected >= 0) begin
        ring_checks++;
        if (expected != slot)
          fail($sformatf("string %0d took slot %0d, but slots are taken in a ring and its neighbours give slot %0d",
                         s, slot, expected));
      end
      for (int j = next_answer; j < strings.size(); j++)
        if (j != s && strings[j].slot == slot)
          fail($sformatf("string %0d took slot %0d while string %0d still holds it unanswered", s, slot, j));
      strings[s].slot = slot;
    end else if (strings[s].slot != slot)
      fail($sformatf("request for line %h of string %0d carries string slot %0d, its other lines slot %0d",
                     records[r].line, s, slot, strings[s].slot));
  endtask

  // The L2 sees the string order of a line's copies only in the order of their requests, and it
  // grants them in that order. A younger copy requested first would be granted first and then wait
  // on the older string forever.
  task automatic check_copy_order(input int r);
    line_t line;
    int copies;
    line   = records[r].line;
    copies = 0;
    for (int i = 0; i < line_q[line].size(); i++) begin
      int older;
      older = line_q[line][i];
      if (older == r)
        break;
      copies++;
      if (records[older].state == REC_PENDING && records[older].pair_prev >= 0
          && records[records[older].pair_prev].provisional)
        older = records[older].pair_prev;
      if (records[older].state == REC_PENDING) begin
        fail($sformatf("request for line %h of string %0d ahead of the copy of older string %0d",
                       records[r].line, records[r].string_index, records[older].string_index));
        break;
      end
      if (records[older].state == REC_REQUESTED || records[older].state == REC_GRANTED)
        records[r].deferred = 1'b1;
    end
    if (records[r].deferred)
      deferred_requests++;
    if (copies + 1 > most_copies)
      most_copies = copies + 1;
  endtask

  // Round-robin takes. Lines reach their banks in record order, so an older line of the same bank and
  // kind that still waits for its request was already in an entry, which the take must not pass over.
  task automatic check_offer_order(input int bank, input int kind, input int entry, input int r);
    logic [LINES_PER_BANK-1:0] passed;
    int e;
    if (records[r].passed_over[entry] && records[r].copy)
      fail($sformatf("bank %0d entry %0d: younger copy of line %h of string %0d taken after a round-robin offer passed over it, though its older copy's request had left",
                     bank, entry, records[r].line, records[r].string_index));
    else if (records[r].passed_over[entry])
      fail($sformatf("bank %0d entry %0d: line %h taken after a round-robin offer passed over it", bank, entry,
                     records[r].line));
    passed = '0;
    e = offer_pointer[bank][kind];
    while (e != entry) begin
      passed[e] = 1'b1;
      e = (e + 1) % LINES_PER_BANK;
    end
    while (pending_floor < records.size() && records[pending_floor].state != REC_PENDING)
      pending_floor++;
    for (int s = pending_floor; s < r; s++) begin
      if (records[s].state != REC_PENDING)
        continue;
      if (records[s].dispatched_by < 0)
        records[s].dispatched_by = cycle;
      if (int'(bank_of(records[s].line)) != bank)
        continue;
      if (copy_released(s, COPY_WAKE_MARGIN)) begin
        if (kind != int'(KIND_OWN))
          continue;
        records[s].passed_over |= passed;
      end else if (int'(records[s].rfo) == kind && line_unheld(s)) begin
        records[s].passed_over |= passed;
      end
    end
    offer_pointer[bank][kind] = (entry + 1) % LINES_PER_BANK;
  endtask

  task automatic check_urgent(input int written, input int bank);
    int keep[$];
    foreach (urgent_q[i]) begin
      int u;
      u = urgent_q[i];
      if (u == written || records[u].state == REC_WRITTEN || records[u].state == REC_DROPPED)
        continue;
      keep.push_back(u);
      if (int'(bank_of(records[u].line)) == bank && records[u].state == REC_GRANTED
          && records[u].urgent_from >= 0 && records[u].urgent_from <= cycle && !records[written].marked
          && open_for(order_string(u), 20))
        fail($sformatf("bank %0d wrote line %h ahead of snoop-hit line %h", bank, records[written].line,
                       records[u].line));
    end
    urgent_q = keep;
  endtask

  task automatic l2_write();
    line_t line;
    bit released;
    int r;
    int diff;
    int bank;
    data_t expected;
    data_t base;
    line = l2_wr_line;
    total_writes++;
    if (late_window_start >= 0 && cycle >= late_window_start && cycle < late_window_start + LATE_WINDOW_CYCLES)
      late_window_writes++;
    last_progress = cycle;
    if ($isunknown({l2_wr_line, l2_wr_be})) begin
      fail("l2_wr_ fields unknown with l2_wr_valid");
      return;
    end
    if (wr_out >= WR_CREDITS)
      fail($sformatf("write-out credit overdrawn at line %h", line));
    wr_out++;
    if (l2_wr_credit)
      wr_credit_meet++;
    if (wr_out == WR_CREDITS)
      wr_exhausted++;
    wr_credit_due.push_back(cycle + wr_credit_delay);

    if (!line_q.exists(line)) begin
      fail($sformatf("write-out of line %h that has no request", line));
      return;
    end
    r = -1;
    for (int i = 0; i < line_q[line].size() && r < 0; i++)
      if (records[line_q[line][i]].state == REC_GRANTED)
        r = line_q[line][i];
    if (r < 0) begin
      younger_written(line_q[line][0], released);
      if (!released)
        fail($sformatf("write-out of line %h before its grant (state %0d)", line, records[line_q[line][0]].state));
      return;
    end
    if (records[r].provisional) begin
      settle_provisional(r);
      if (records[r].merged_into >= 0)
        r = records[r].merged_into;
    end
    if (r != line_q[line][0]) begin
      fail($sformatf("line %h of string %0d left l2_wr_ ahead of the copy of older string %0d", line,
                     records[r].string_index, records[line_q[line][0]].string_index));
      return;
    end
    younger_written(r, released);
    if (released)
      return;
    joined_written(r);
    if (records[r].string_index > order_floor) begin
      order_broken(r);
    end else if (records[r].gnt_cycle < open_from[records[r].string_index]) begin
      held_writes++;
    end
    if (l2_wr_be !== records[r].be && records[r].merged_from >= 0)
      fail($sformatf("combined line %h of strings %0d and %0d: byte enables %h, expected the union %h", line,
                     records[r].string_index - 1, records[r].string_index, l2_wr_be, records[r].be));
    else if (l2_wr_be !== records[r].be)
      fail($sformatf("line %h of string %0d: byte enables %h, expected %h", line, records[r].string_index,
                     l2_wr_be, records[r].be));
    expected = merge_be(records[r].mask, records[r].data, records[r].gnt_data);
    diff = first_difference(l2_wr_data, expected, records[r].be);
    if (diff >= 0)
      fail($sformatf("line %h of string %0d: byte %0d is %h, expected %h (%s)", line, records[r].string_index,
                     diff, l2_wr_data[8*diff +: 8], expected[8*diff +: 8],
                     records[r].mask[diff] ? "string byte" : "merged byte"));
    for (int b = 0; b < BYTES; b++)
      if (l2_wr_be[b] && $isunknown(l2_wr_data[8*b +: 8])) begin
        fail($sformatf("line %h: byte %0d unknown under its byte enable", line, b));
        break;
      end

    // Merge into the L2 copy and end the line's ownership
    if (shadow.exists(line))
      base = shadow[line];
    else
      base = memory_line(line);
    mem[line]   = merge_be(l2_wr_be, l2_wr_data, base);
    owned[line] = 1'b0;
    shadow.delete(line);
    last_write[line] = cycle;
    records[r].state    = REC_WRITTEN;
    records[r].wr_cycle = cycle;
    if (records[r].merged_from >= 0)
      combined_written_out(r);
    if (records[r].next_fallback != 0) begin
      fallback_after_shared[records[r].next_fallback % 8]++;
      if (records[r].next_fallback >= 8)
        fallback_copy_after_shared++;
    end
    bank = int'(bank_of(line));
    if (line_q[line].size() > 1)
      chain_entries[bank][records[r].tag[4:0]] = 1'b1;
    last_slot_entry[bank] = int'(records[r].tag[4:0]);
    void'(line_q[line].pop_front());
    if (line_q[line].size() == 0)
      line_q.delete(line);
    else
      release_copy(line_q[line][0]);
    if (tag_busy.exists(records[r].tag))
      tag_busy.delete(records[r].tag);
    outstanding_by_bank[bank]--;
    if (records[r].closed_request)
      closed_rfo_by_bank[bank]--;
    if (bank == watch_bank && !watch_seen && cycle >= watch_from) begin
      watch_seen = 1'b1;
      watch_line = line;
    end
    check_urgent(r, bank);
    recent_writes.push_back(line);
    if (recent_writes.size() > 32)
      void'(recent_writes.pop_front());

    // A write-out received after the snoop ends the wait
    for (int i = waits.size() - 1; i >= 0; i--) begin
      if (waits[i].line == line && waits[i].since < cycle) begin
        if (is_owned(line))
          fail($sformatf("read after snoop wait found line %h still owned", line));
        if (waits[i].record != r)
          fail($sformatf("bench L2: wait on line %h of string %0d ended by the copy of string %0d", line,
                         records[waits[i].record].string_index, records[r].string_index));
        if (line_q.exists(line))
          shared_waits++;
        if (waits[i].store) begin
          mem[line] = waits[i].store_data;
          late_stores.push_back('{string_index: waits[i].string_index, line: line, data: waits[i].store_data});
          other_stores_done++;
        end
        waits_done++;
        waits.delete(i);
      end
    end
  endtask

  // A line taken for the earlier string's copy alone and written out with the later string's bytes
  // is a combined line. After the rule that it broke it is kept as one.
  task automatic joined_written(inout int r);
    int later;
    int k;
    later = records[r].pair_next;
    if (later < 0 || records[r].merged_into >= 0 || records[later].state != REC_PENDING)
      return;
    if (!carries_later(r, later))
      return;
    k = records[r].string_index;
    if (records[later].pair_rule <= PAIR_MUST && records[r].rfo_request)
      fail($sformatf("line %h of strings %0d and %0d written out combined after a read for ownership, but a combined line is requested ownership only",
                     records[r].line, k, k + 1));
    else if (records[later].pair_rule <= PAIR_MUST)
      fail($sformatf("line %h of strings %0d and %0d written out combined, but string %0d was taken after the line's request",
                     records[r].line, k, k + 1, k + 1));
    records[later].pair_decided = 1'b1;
    take_combined(r, later, 1'b1);
    r = later;
  endtask

  // A combined line is a line of both strings. It leaves once every line of the earlier string,
  // itself included, has been granted, and the later string's other lines leave once it has been.
  task automatic order_broken(input int r);
    int held;
    held = strings[order_floor].first_record + order_line;
    if (records[r].merged_from >= 0 && records[records[r].merged_from].string_index == order_floor)
      fail($sformatf("order: combined line %h of strings %0d and %0d left l2_wr_ before line %h of string %0d was granted",
                     records[r].line, order_floor, order_floor + 1, records[held].line, order_floor));
    else if (records[held].state == REC_MERGED && records[r].string_index == order_floor + 1)
      fail($sformatf("order: line %h of string %0d left l2_wr_ before its combined line %h with string %0d was granted",
                     records[r].line, records[r].string_index, records[held].line, order_floor));
    else
      fail($sformatf("order: line %h of string %0d left l2_wr_ before line %h of older string %0d was granted",
                     records[r].line, records[r].string_index, records[held].line, order_floor));
  endtask

  // A beat that is not the oldest copy's, but carries a younger copy's bytes under its byte
  // enables, is a younger copy released ahead of the older one
  task automatic younger_written(input int r, output bit released);
    line_t line;
    data_t expected;
    released = 1'b0;
    line = records[r].line;
    if (line_q[line].size() < 2)
      return;
    expected = merge_be(records[r].mask, records[r].data, records[r].gnt_data);
    if (records[r].state == REC_GRANTED && l2_wr_be === records[r].be
        && first_difference(l2_wr_data, expected, records[r].be) < 0)
      return;
    for (int i = 1; i < line_q[line].size(); i++) begin
      int y;
      y = line_q[line][i];
      if (y == r || records[y].state == REC_WRITTEN)
        continue;
      if (l2_wr_be === records[y].mask && first_difference(l2_wr_data, records[y].data, records[y].mask) < 0) begin
        fail($sformatf("line %h: the copy of string %0d left l2_wr_ while the copy of older string %0d was in flight (state %0d)",
                       line, records[y].string_index, records[r].string_index, records[r].state));
        released = 1'b1;
        return;
      end
    end
  endtask

  // The combined line also ends the earlier string's last line. It left while another line of that
  // string was granted after it, once that grant was in.
  task automatic combined_written_out(input int r);
    int earlier;
    int k;
    earlier = records[r].merged_from;
    k       = records[earlier].string_index;
    records[earlier].state     = REC_WRITTEN;
    records[earlier].gnt_cycle = records[r].gnt_cycle;
    records[earlier].wr_cycle  = cycle;
    combined_written++;
    if (records[r].copy)
      combined_younger++;
    if (line_q[records[r].line].size() > 1)
      copies_of_combined++;
    for (int j = strings[k].first_record; j < earlier; j++)
      if (records[j].gnt_cycle > records[r].gnt_cycle) begin
        combined_held++;
        break;
      end
  endtask

  // The next copy's grant follows the write-out within defer_max cycles once its own time has come
  task automatic release_copy(input int r);
    int gap;
    foreach (gnt_pool[i]) begin
      if (gnt_pool[i].record != r)
        continue;
      gap = random_range(defer_min, defer_max);
      gnt_pool[i].released = gnt_pool[i].ready > cycle ? gnt_pool[i].ready : cycle;
      if (gnt_pool[i].ready < cycle + gap)
        gnt_pool[i].ready = cycle + gap;
    end
  endtask

  task automatic l2_snoop_response();
    snoop_t s;
    if (snoop_due.size() == 0 || snoop_due[0].cycle + SNOOP_LATENCY != cycle) begin
      if (snp_rsp_valid === 1'b1)
        fail("snoop response with no snoop four cycles before");
      return;
    end
    s = snoop_due.pop_front();
    if (snp_rsp_valid !== 1'b1) begin
      fail($sformatf("no snoop response four cycles after the snoop of line %h", s.line));
      return;
    end
    if ($isunknown(snp_rsp_hit)) begin
      fail("snp_rsp_hit unknown");
      return;
    end
    if (s.outcome == EXPECT_HIT && !snp_rsp_hit)
      fail($sformatf("snoop of line %h missed while its request was out without write-out", s.line));
    if (s.outcome == EXPECT_MISS && snp_rsp_hit)
      fail($sformatf("snoop of line %h hit, but the engine holds no such line", s.line));

    // The L2 does not wait, so the other core stores before any later grant
    if (s.store) begin
      if (is_owned(s.line))
        fail($sformatf("other core stores to line %h while the engine owns it", s.line));
      mem[s.line]     = s.store_data;
      ref_mem[s.line] = s.store_data;
      other_stores_done++;
    end
    if (snp_rsp_hit) begin
      int label;
      label = s.label;
      if (s.record >= 0 && records[s.record].wr_cycle > s.cycle && records[s.record].wr_cycle <= s.cycle + 4)
        label = LABEL_DRAINING;
      hits_by_label[label]++;
      if (s.outcome == EXPECT_HIT)
        hits_by_bank[int'(bank_of(s.line))]++;
      if (line_q.exists(s.line)) begin
        for (int i = 0; i < line_q[s.line].size(); i++) begin
          int r;
          r = line_q[s.line][i];
          records[r].marked = 1'b1;
          if (i == 0 && s.record == r && s.outcome == EXPECT_HIT && records[r].urgent_from == -1) begin
            if (records[r].state == REC_GRANTED) begin
              records[r].urgent_from = (records[r].gnt_cycle > s.cycle ? records[r].gnt_cycle : s.cycle) + 20;
              urgent_q.push_back(r);
            end else begin
              records[r].urgent_from = -2;
            end
          end
        end
      end
    end
  endtask

  // Expectation of a snoop in the cycle the engine takes it
  task automatic l2_snoop_taken(input logic [ADDR_BITS-1:0] addr);
    snoop_t s;
    int r;
    s.cycle  = cycle;
    s.line   = addr[ADDR_BITS-1:6];
    s.outcome = EXPECT_EITHER;
    s.label  = LABEL_NONE;
    s.record = -1;
    s.store  = 1'b0;
    s.store_data = '0;
    if (other_store.exists(s.line)) begin
      s.store      = 1'b1;
      s.store_data = other_store[s.line];
      other_store.delete(s.line);
    end
    total_snoops++;
    if (line_q.exists(s.line)) begin
      r = line_q[s.line][0];
      s.record = r;
      s.label  = LABEL_WAITING;
      for (int i = 0; i < line_q[s.line].size(); i++) begin
        int copy;
        copy = line_q[s.line][i];
        if (records[copy].state == REC_REQUESTED || records[copy].state == REC_GRANTED)
          s.outcome = EXPECT_HIT;
        if (records[copy].merged_from >= 0 && records[copy].state == REC_REQUESTED)
          combined_snoop_requested++;
        if (records[copy].merged_from >= 0 && records[copy].state == REC_GRANTED && records[copy].gnt_cycle < cycle)
          combined_snoop_granted++;
        if (records[copy].state == REC_GRANTED)
          r = copy;
      end
      if (s.outcome == EXPECT_HIT)
        s.label = records[r].state == REC_GRANTED ? LABEL_OWNED : LABEL_REQUESTED;
      if (s.outcome == EXPECT_HIT && line_q[s.line].size() > 1)
        s.label = LABEL_SHARED;

      // The L2 waits only on the copy that it has granted
      if (records[r].state == REC_GRANTED) begin
        if (r != line_q[s.line][0])
          fail($sformatf("bench L2: line %h of string %0d granted ahead of the copy of older string %0d",
                         s.line, records[r].string_index, records[line_q[s.line][0]].string_index));
        waits.push_back('{line: s.line, since: cycle, credit_cycles: 0, store: s.store,
                          store_data: s.store_data, string_index: records[r].string_index, record: r});
        s.store = 1'b0;
        if (records[r].gnt_cycle == cycle)
          same_cycle_race_seen++;
        else if (records[r].gnt_cycle >= cycle - 4)
          race_grant_snoop_seen++;
      end
    end else if (!written_recently(s.line)) begin
      // A line written out in the last 16 cycles may still hold its entry
      s.outcome = EXPECT_MISS;
    end
    if (s.outcome == EXPECT_HIT)
      must_hits++;
    if (s.outcome == EXPECT_MISS)
      must_misses++;
    snoop_due.push_back(s);
  endtask

  // Bench L2: no grant from the cycle after a snoop to its line until the answer or the wait's end
  task automatic check_grant_rule();
    line_t line;
    int r;
    if (!tag_busy.exists(l2_gnt_tag))
      return;
    r    = tag_busy[l2_gnt_tag];
    line = records[r].line;

    // Every earlier grant of the line written out
    if (line_q.exists(line) && line_q[line][0] != r)
      fail($sformatf("bench L2: grant for line %h of string %0d before the copy of older string %0d was written out",
                     line, records[r].string_index, records[line_q[line][0]].string_index));
    foreach (snoop_due[i])
      if (snoop_due[i].line == line)
        fail($sformatf("bench L2: grant for line %h while its snoop of cycle %0d is unanswered", line,
                       snoop_due[i].cycle));
    foreach (waits[i])
      if (waits[i].line == line)
        fail($sformatf("bench L2: grant for line %h while it waits on the snoop of cycle %0d", line,
                       waits[i].since));
  endtask

  task automatic l2_sample();
    if (l2_ignore || !rst_n || l2_link_ready !== 1'b1)
      return;
    advance_order();
    if (l2_req_valid === 1'b1)
      l2_request();
    if (l2_wr_valid === 1'b1)
      l2_write();
    if (l2_req_credit)
      req_out--;
    if (l2_wr_credit)
      wr_out--;

    // A younger copy is requested soon after its older copy's request leaves
    for (int i = held_watch.size() - 1; i >= 0; i--) begin
      int r;
      r = held_watch[i];
      if (records[r].state != REC_PENDING) begin
        held_watch.delete(i);
        continue;
      end
      if (req_out < REQ_CREDITS && copy_released(r, COPY_WAKE_MARGIN)) begin
        records[r].credit_wait++;
        if (records[r].credit_wait == COPY_WAKE_LIMIT)
          fail($sformatf("younger copy of line %h of string %0d not requested in %0d cycles with request credits in hand since its older copy's request left",
                         records[r].line, records[r].string_index, COPY_WAKE_LIMIT));
      end
    end

    // Grant credits come back within two cycles of each grant
    if (l2_gnt_credit === 1'b1) begin
      gnt_credits_back++;
      if (gnt_edges.size() == 0)
        fail("grant credit returned with no grant taken");
      else
        void'(gnt_edges.pop_front());
      gnt_return_q.push_back(cycle + gnt_credit_lag);
    end
    if (gnt_edges.size() != 0 && gnt_edges[0] <= cycle - 2)
      fail($sformatf("grant credit of the grant at cycle %0d not returned within two cycles", gnt_edges[0]));
    if (l2_gnt_valid) begin
      gnt_edges.push_back(cycle);
      check_grant_rule();
    end

    // A write-out taken in the snoop's own cycle counts as after the snoop, so it is taken first
    // and ends the wait before the wait is made
    l2_snoop_response();
    if (snp_valid === 1'b1 && l2_link_ready === 1'b1)
      l2_snoop_taken(snp_addr);

    // Snoop waits end only on a write-out. A line of a string behind an ungranted older line may
    // not leave yet, so its wait is timed from the older string's last grant.
    foreach (waits[i]) begin
      if (wr_out < WR_CREDITS && open_for(order_string(waits[i].record), 0))
        waits[i].credit_cycles++;
      if (waits[i].credit_cycles == 600)
        fail($sformatf("L2 still waiting on line %h, snooped at cycle %0d", waits[i].line, waits[i].since));
    end
  endtask

  // ==========================================================================
  // L2 model: grants, credits and snoops driven for the next cycle
  // ==========================================================================

  // A snoop to the line is unanswered, or the L2 waits on it
  function automatic bit snoop_blocks(input line_t line);
    foreach (snoop_due[i])
      if (snoop_due[i].line == line)
        return 1'b1;
    foreach (waits[i])
      if (waits[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // A request is granted only as the oldest copy of its line, with no earlier grant of the line
  // outstanding. The engine sends copies in string order, so this is also the order of their requests.
  function automatic bit grant_ready(input int i);
    int r;
    line_t line;
    r    = gnt_pool[i].record;
    line = records[r].line;
    if (gnt_pool[i].ready > cycle + 1 || snoop_blocks(line) || is_owned(line))
      return 1'b0;
    if (!line_q.exists(line))
      return 1'b0;
    return line_q[line][0] == r;
  endfunction

  // The grant booked for the next cycle, else the oldest that missed its own
  function automatic int booked_grant();
    int chosen;
    chosen = -1;
    for (int i = 0; i < gnt_pool.size(); i++) begin
      if (gnt_pool[i].ready > cycle + 1 || !grant_ready(i))
        continue;
      if (gnt_pool[i].ready == cycle + 1)
        return i;
      if (chosen < 0 || gnt_pool[i].ready < gnt_pool[chosen].ready)
        chosen = i;
    end
    return chosen;
  endfunction

  task automatic check_booking();
    string cause;
    foreach (gnt_pool[i]) begin
      if (gnt_pool[i].ready != cycle + 1)
        continue;
      if (gnt_credits == 0)
        cause = "no grant credit";
      else if (!grant_ready(i))
        cause = snoop_blocks(records[gnt_pool[i].record].line) ? "a snoop holds the line"
                                                                : "the line is held for an older copy";
      else
        continue;
      fail($sformatf("bench L2: grant for line %h of string %0d booked for cycle %0d cannot be given, %s",
                     records[gnt_pool[i].record].line, records[gnt_pool[i].record].string_index, cycle + 1,
                     cause));
    end
    if (gnt_booked.exists(cycle + 1))
      gnt_booked.delete(cycle + 1);
  endtask

  function automatic int pick_grant();
    int chosen;
    int best;

    if (gnt_order == ORDER_BOOKED)
      return booked_grant();

    // A copy released by its older copy's write-out goes first
    chosen = -1;
    for (int i = 0; i < gnt_pool.size(); i++)
      if (gnt_pool[i].released >= 0 && grant_ready(i) && (chosen < 0 || gnt_pool[i].ready < gnt_pool[chosen].ready))
        chosen = i;
    if (chosen >= 0)
      return chosen;

    best = 0;
    for (int i = 0; i < gnt_pool.size(); i++) begin
      if (!grant_ready(i))
        continue;
      case (gnt_order)
        ORDER_OLDEST: begin
          if (chosen < 0 || gnt_pool[i].ready < best) begin
            chosen = i;
            best   = gnt_pool[i].ready;
          end
        end
        ORDER_NEWEST: begin
          if (chosen < 0 || gnt_pool[i].request_cycle >= best) begin
            chosen = i;
            best   = gnt_pool[i].request_cycle;
          end
        end
        default: begin
          if (chosen < 0)
            chosen = i;
          else if (chance(40))
            chosen = i;
        end
      endcase
    end
    if (gnt_order != ORDER_BURST || chosen < 0)
      return chosen;

    // Grants to one bank in consecutive cycles
    chosen = -1;
    for (int i = 0; i < gnt_pool.size(); i++) begin
      int bank;
      if (!grant_ready(i))
        continue;
      bank = int'(gnt_pool[i].tag[7:5]);
      if (last_gnt_cycle == cycle && bank == last_gnt_bank)
        return i;
      if (gnt_pool[i].ready + burst_timeout <= cycle)
        chosen = i;
      for (int j = 0; j < gnt_pool.size(); j++)
        if (j != i && int'(gnt_pool[j].tag[7:5]) == bank && chosen < 0 && grant_ready(j))
          chosen = i;
    end
    return chosen;
  endfunction

  task automatic l2_drive_grant();
    int i;
    int r;
    line_t line;
    bit snoop_first;
    int delay;
    int offset;
    int released;
    l2_gnt_valid_next <= 1'b0;
    while (gnt_return_q.size() != 0 && gnt_return_q[0] <= cycle) begin
      void'(gnt_return_q.pop_front());
      gnt_credits++;
    end
    if (gnt_order == ORDER_BOOKED)
      check_booking();
    if (gnt_credits == 0) begin
      foreach (gnt_pool[k])
        if (gnt_pool[k].ready <= cycle + 1) begin
          gnt_exhausted++;
          break;
        end
      return;
    end
    i = pick_grant();
    if (i < 0)
      return;
    r    = gnt_pool[i].record;
    line = records[r].line;

    // The reverse race: snoop first, grant once the answer is in
    snoop_first = !gnt_pool[i].snooped && race_snoop_grant > 0;
    if (snoop_first)
      snoop_first = chance(race_snoop_grant);
    if (snoop_first) begin
      gnt_pool[i].snooped = 1'b1;
      gnt_pool[i].ready   = cycle + 1 + random_range(1, 4);
      race_q.push_back('{cycle: cycle + 1, addr: {line, 6'(random_range(0, 63))}});
      race_snoop_grant_seen++;
      return;
    end

    released = gnt_pool[i].released;
    gnt_pool.delete(i);
    gnt_credits--;
    grants_taken++;
    total_grants++;
    if (last_gnt_cycle == cycle && last_gnt_bank == int'(records[r].tag[7:5]) && last_gnt_rfo && records[r].rfo)
      rfo_pairs++;
    last_gnt_cycle = cycle + 1;
    last_gnt_bank  = int'(records[r].tag[7:5]);
    last_gnt_rfo   = records[r].rfo;
    if (is_owned(line))
      fail($sformatf("bench L2: line %h of string %0d granted while an earlier grant of it is outstanding", line,
                     records[r].string_index));
    if (records[r].deferred)
      deferred_grants++;
    if (released >= 0 && cycle + 1 - released > longest_release)
      longest_release = cycle + 1 - released;
    if (records[r].string_index > order_floor)
      grants_ahead++;
    if (records[strings[records[r].string_index].first_record].merged_from >= 0
        && strings[records[r].string_index].first_record != r
        && records[strings[records[r].string_index].first_record].state == REC_REQUESTED)
      later_granted_first++;
    if (waits.size() != 0)
      wait_grants++;
    records[r].state     = REC_GRANTED;
    records[r].gnt_cycle = cycle + 1;
    records[r].gnt_data  = records[r].rfo ? memory_line(line) : ~initial_line(line);
    if (records[r].urgent_from == -2) begin
      records[r].urgent_from = cycle + 21;
      urgent_q.push_back(r);
    end
    l2_gnt_valid_next <= 1'b1;
    l2_gnt_tag_next   <= records[r].tag;
    l2_gnt_data_next  <= records[r].gnt_data;

    // The L2 gives its copy up: poison it, keep a shadow for partial merges
    shadow[line] = memory_line(line);
    mem[line]    = {16{32'hdeadbeef}};
    owned[line]  = 1'b1;

    // The race of a grant followed by a snoop
    if (race_grant_snoop > 0) begin
      if (chance(race_grant_snoop)) begin
        delay  = random_range(0, 4);
        offset = random_range(0, 63);
        race_q.push_back('{cycle: cycle + 1 + delay, addr: {line, 6'(offset)}});
      end
    end
  endtask

  function automatic logic [ADDR_BITS-1:0] random_snoop_address();
    line_t line;
    int pick;
    int index;
    int step;
    int page;
    int offset;
    pick = random_range(0, 99);
    if (pick < 45 && recent_requests.size() != 0) begin
      index = random_range(0, recent_requests.size() - 1);
      line  = recent_requests[index];
    end else if (pick < 65 && recent_accepts.size() != 0) begin
      index = random_range(0, recent_accepts.size() - 1);
      step  = random_range(0, 20);
      line  = recent_accepts[index] + line_t'(step);
    end else if (pick < 80 && recent_writes.size() != 0) begin
      index = random_range(0, recent_writes.size() - 1);
      line  = recent_writes[index];
    end else begin
      page   = random_range(0, 255);
      offset = random_range(0, 63);
      line   = {28'hfff_0000 | 28'(page), 6'(offset)};
    end
    offset = random_range(0, 63);
    return {line, 6'(offset)};
  endfunction

  task automatic l2_drive_snoop();
    logic [ADDR_BITS-1:0] addr;
    bit found;
    snoop_valid_q_next <= 1'b0;
    found = 1'b0;
    for (int i = 0; i < race_q.size(); i++) begin
      if (race_q[i].cycle <= cycle + 1) begin
        addr  = race_q[i].addr;
        found = 1'b1;
        race_q.delete(i);
        break;
      end
    end
    if (!found && snoop_plan.size() != 0 && snoop_plan[0].cycle <= cycle + 1) begin
      addr  = snoop_plan[0].addr;
      found = 1'b1;
      void'(snoop_plan.pop_front());
    end
    if (!found && snoop_rate > 0) begin
      found = chance(snoop_rate);
      if (found)
        addr = random_snoop_address();
    end
    if (found) begin
      snoop_valid_q_next <= 1'b1;
      snoop_addr_q_next  <= addr;
    end
  endtask

  task automatic l2_reset();
    gnt_pool.delete();
    gnt_booked.delete();
    req_credit_due.delete();
    wr_credit_due.delete();
    gnt_return_q.delete();
    gnt_edges.delete();
    snoop_due.delete();
    race_q.delete();
    snoop_plan.delete();
    waits.delete();
    tag_busy.delete();
    urgent_q.delete();
    req_out     = 0;
    wr_out      = 0;
    gnt_credits = GNT_CREDITS;
    foreach (outstanding_by_bank[b]) begin
      outstanding_by_bank[b] = 0;
      closed_rfo_by_bank[b]  = 0;
    end
    pending_floor = 0;
    foreach (offer_pointer[b, k])
      offer_pointer[b][k] = 0;
    foreach (entry_line_known[b, e])
      entry_line_known[b][e] = 1'b0;
    foreach (last_slot_entry[b])
      last_slot_entry[b] = -1;

    // Lines the engine owned return to the L2 unchanged
    foreach (owned[line]) begin
      if (is_owned(line) && shadow.exists(line)) begin
        mem[line] = shadow[line];
        owned[line] = 1'b0;
      end
    end
    shadow.delete();
  endtask

  task automatic l2_drive();
    l2_req_credit_next <= 1'b0;
    l2_wr_credit_next  <= 1'b0;
    l2_gnt_valid_next  <= 1'b0;
    snoop_valid_q_next <= 1'b0;
    if (reset_request || !rst_n || l2_ignore || l2_link_ready !== 1'b1)
      return;
    if (!req_credit_hold && req_credit_due.size() != 0 && req_credit_due[0] <= cycle + 1) begin
      void'(req_credit_due.pop_front());
      l2_req_credit_next <= 1'b1;
    end
    if (!wr_credit_hold && wr_credit_due.size() != 0 && wr_credit_due[0] <= cycle + 1) begin
      void'(wr_credit_due.pop_front());
      l2_wr_credit_next <= 1'b1;
    end
    l2_drive_grant();
    l2_drive_snoop();
  endtask

  // The first cycle of the link: the L2 snoops as soon as l2_link_ready is high
  always @(negedge clk) begin
    snoop_first_valid <= 1'b0;
    if (first_snoop_armed && rst_n && l2_link_ready === 1'b1 && !link_seen) begin
      first_snoop_armed = 1'b0;
      snoop_first_valid <= 1'b1;
      snoop_first_addr  <= {recent_accepts.size() != 0 ? recent_accepts[0] : line_t'(34'h155), 6'd8};
      first_cycle_snoop++;
    end
  end

  // ==========================================================================
  // Core model: packets, store data, responses and the interrupt
  // ==========================================================================

  task automatic accept_packet();
    string_t s;
    op_t op;
    op = presented_op;
    presenting = 1'b0;
    void'(program_q.pop_front());
    last_progress = cycle;
    if (op.kind == REQ_CONFIG) begin
      config_since_string = 1'b1;
      if (op.cfg_addr == CFG_CTRL) begin
        cfg.enable  = op.cfg_data[0];
        cfg.partial = op.cfg_data[1];
      end else if (op.cfg_addr == CFG_SHORT_LEN) begin
        cfg.short_len = int'(op.cfg_data[12:0]);
      end
      return;
    end
    s.op           = op;
    s.cfg          = cfg;
    s.accept_cycle = cycle;
    s.beat_end     = presented_beat_end;
    s.slot         = -1;
    s.id           = presented_id;
    s.beat_first   = presented_beat_end - beats_of(op);
    s.config_before = config_since_string;
    s.answered     = 1'b0;
    s.answer_cycle = -1;
    s.stopped_empty = 1'b0;
    config_since_string = 1'b0;
    s.reason       = fallback_reason(op, cfg);
    if (s.reason == FB_NONE) begin
      for (int i = next_answer; i < strings.size(); i++)
        if (strings[i].reason != FB_NONE)
          s.reason = FB_ORDER;
    end
    s.first_record = records.size();
    s.records      = 0;

    // The splitter cuts one line a cycle in string order, so the string's last line is cut no
    // earlier than this. An interrupt may have stopped the string before, so the chain restarts.
    s.cut_floor = cycle;
    if (strings.size() != 0 && last_intr_cycle < strings[strings.size() - 1].accept_cycle
        && strings[strings.size() - 1].cut_floor > cycle)
      s.cut_floor = strings[strings.size() - 1].cut_floor;
    if (s.reason == FB_NONE) begin
      s.records = lines_of(op);
      s.cut_floor += s.records - 1;
      for (int j = 0; j < s.records; j++) begin
        record_t record;
        record = make_record(op, cfg, strings.size(), j);
        records.push_back(record);
        line_q[record.line].push_back(records.size() - 1);
        if (line_q[record.line].size() > 1) begin
          records[records.size() - 1].younger = 1'b1;
          held_watch.push_back(records.size() - 1);
        end
      end
      recent_accepts.push_back(first_line(op));
      if (recent_accepts.size() > 8)
        void'(recent_accepts.pop_front());
    end else begin
      fallbacks_open++;
    end
    strings.push_back(s);
    note_shared_line(strings.size() - 1);
  endtask

  // String k + 1 begins in the line where string k ends. Either one combined line is sent or two
  // copies, as the rules allow, and the first request of the line or its write-out shows which.
  task automatic note_shared_line(input int later);
    int k;
    int earlier;
    int next;
    int rule;
    k = later - 1;
    if (k < 0 || strings[k].reason != FB_NONE || strings[k].records == 0)
      return;
    if (!shares_line(strings[k].op, strings[later].op))
      return;
    shared_pairs++;
    earlier = strings[k].first_record + strings[k].records - 1;
    if (strings[later].reason != FB_NONE) begin
      records[earlier].next_fallback = strings[later].reason;
      if (strings[later].op.kind == REQ_COPY)
        records[earlier].next_fallback += 8;
      return;
    end
    next = strings[later].first_record;
    rule = pair_rule(strings[k].op, strings[k].cfg, strings[later].op, strings[later].cfg);

    // A fill taken at least CUT_MARGIN cycles before string k's last line can be cut, with no
    // configuration packet between the two, must be combined. A copy's first beat may come late.
    if (rule == PAIR_EITHER && strings[later].op.kind == REQ_FILL && !strings[later].config_before
        && strings[later].accept_cycle + CUT_MARGIN <= strings[k].cut_floor)
      rule = PAIR_MUST;
    records[earlier].pair_next    = next;
    records[next].pair_prev       = earlier;
    records[next].pair_rule       = rule;
    records[next].pair_cut_floor  = strings[k].cut_floor;

    // String k's last line has left already, or string k was stopped before it
    if (records[earlier].state != REC_PENDING) begin
      records[next].pair_decided = 1'b1;
      two_copies[rule]++;
      if (rule <= PAIR_MUST)
        two_copies_late_request++;
    end
  endtask

  // Ordinary stores of the core: into the L2 copy and the reference, in program order
  task automatic ordinary_stores(input op_t op);
    line_t line;
    for (int j = 0; j < lines_of(op); j++) begin
      line = first_line(op) + line_t'(j);
      if (is_owned(line))
        fail($sformatf("ordinary store to line %h while the engine still owns it", line));
      mem[line]     = store_bytes(op, op.length, line, memory_line(line));
      ref_mem[line] = store_bytes(op, op.length, line, reference_line(line));
    end
  endtask

  task automatic commit_reference(input op_t op, input int bytes);
    line_t line;
    for (int j = 0; j < lines_for_bytes(op, bytes); j++) begin
      line = first_line(op) + line_t'(j);
      ref_mem[line] = store_bytes(op, bytes, line, reference_line(line));
    end
  endtask

  task automatic check_response();
    int answered;
    late_store_t keep[$];
    answered = next_answer;
    check_response_fields();
    foreach (late_stores[i]) begin
      if (late_stores[i].string_index == answered)
        ref_mem[late_stores[i].line] = late_stores[i].data;
      else
        keep.push_back(late_stores[i]);
    end
    late_stores = keep;
  endtask

  task automatic check_response_fields();
    string_t s;
    int sent;
    bit stop_allowed;
    int bytes;
    total_responses++;
    last_progress = cycle;
    if ($isunknown({rsp_id, rsp_status, rsp_reason, rsp_bytes})) begin
      fail("rsp_ fields unknown with rsp_valid");
      return;
    end
    if (next_answer >= strings.size()) begin
      fail($sformatf("response id %0d with no string waiting for one", rsp_id));
      return;
    end
    s = strings[next_answer];
    strings[next_answer].answered      = 1'b1;
    strings[next_answer].answer_cycle  = cycle;
    strings[next_answer].stopped_empty = rsp_status == RSP_STOPPED && rsp_bytes == 0;
    next_answer++;
    if (s.reason != FB_NONE)
      fallbacks_open--;
    status_seen[rsp_status]++;
    bytes = int'(rsp_bytes);
    if (rsp_id !== s.id)
      fail($sformatf("response id %0d, expected %0d (string %0d)", rsp_id, s.id, next_answer - 1));
    stop_allowed = intr_high_edges > 0 && s.accept_cycle < cycle;

    // Stopped string
    if (rsp_status == RSP_STOPPED) begin
      if (!stop_allowed) begin
        fail($sformatf("string %0d answered stopped with no interrupt", next_answer - 1));
        return;
      end
      if (rsp_reason != 0)
        fail("stopped response with a nonzero reason");
      if (s.reason != FB_NONE && bytes != 0)
        fail($sformatf("string %0d waiting for a fallback stopped with %0d bytes", next_answer - 1, bytes));
      if (bytes > s.op.length || (bytes != 0 && bytes != s.op.length && (s.op.offset + bytes) % BYTES != 0))
        fail($sformatf("string %0d stopped at %0d bytes, not at a line end (offset %0d length %0d)",
                       next_answer - 1, bytes, s.op.offset, s.op.length));
      if (episode_stops != 0 && bytes != 0)
        fail($sformatf("string %0d stopped with %0d bytes after an older stopped string", next_answer - 1, bytes));
      if (episode_stops == 0)
        episode_first_bytes = bytes;
      episode_stops++;
      if (bytes != 0 && bytes != s.op.length)
        stopped_partial++;
      sent = lines_for_bytes(s.op, bytes);
      if (s.records != 0 && sent < s.records && records[s.first_record + s.records - 1].pair_next >= 0)
        stopped_before_shared++;
      if (s.records != 0 && sent != 0 && records[s.first_record].merged_from >= 0)
        combined_stopped_later++;
      for (int j = 0; j < s.records; j++) begin
        int r;
        r = s.first_record + j;
        if (j < sent && records[r].state != REC_WRITTEN)
          fail($sformatf("string %0d stopped at %0d bytes, line %h not written out", next_answer - 1, bytes,
                         records[r].line));
        if (j >= sent) begin
          if (records[r].state == REC_MERGED)
            fail($sformatf("string %0d stopped at %0d bytes, but its last line %h went out combined with the next string",
                           next_answer - 1, bytes, records[r].line));
          else if (records[r].state != REC_PENDING)
            fail($sformatf("string %0d stopped at %0d bytes, but line %h beyond it was requested",
                           next_answer - 1, bytes, records[r].line));
          records[r].state = REC_DROPPED;
          if (line_q.exists(records[r].line)) begin
            for (int k = 0; k < line_q[records[r].line].size(); k++)
              if (line_q[records[r].line][k] == r) begin
                line_q[records[r].line].delete(k);
                break;
              end
            if (line_q[records[r].line].size() == 0)
              line_q.delete(records[r].line);
          end
        end
      end
      commit_reference(s.op, bytes);
      if (bytes < s.op.length && s.op.kind != REQ_RESERVED)
        restart_q.push_back(advance(s.op, bytes));
      return;
    end

    // Fallback
    if (s.reason != FB_NONE) begin
      reason_seen[s.reason]++;
      if (rsp_status != RSP_FALLBACK || rsp_reason != 3'(s.reason) || bytes != 0) begin
        fail($sformatf("string %0d: response status %0d reason %0d bytes %0d, expected fallback reason %0d",
                       next_answer - 1, rsp_status, rsp_reason, bytes, s.reason));
        return;
      end
      // An illegal packet has no defined bytes, whatever its reason, so the core stores none of them
      if (s.op.kind == REQ_RESERVED || (s.op.kind == REQ_FILL && (s.op.pattern_len == 0 || s.op.pattern_len > 8)))
        return;
      if (s.reason == FB_ORDER && s.op.resend)
        resend_q.push_back(s.op);
      else
        ordinary_stores(s.op);
      return;
    end

    // Done
    if (rsp_status != RSP_DONE || rsp_reason != 0 || bytes != s.op.length) begin
      fail($sformatf("string %0d: response status %0d reason %0d bytes %0d, expected done with %0d bytes",
                     next_answer - 1, rsp_status, rsp_reason, bytes, s.op.length));
      return;
    end
    for (int j = 0; j < s.records; j++)
      if (records[s.first_record + j].state != REC_WRITTEN)
        fail($sformatf("string %0d answered done before line %h was written out", next_answer - 1,
                       records[s.first_record + j].line));
    if (s.op.kind == REQ_COPY && beats_taken < s.beat_end)
      fail($sformatf("copy string %0d done before its beats were taken", next_answer - 1));
    commit_reference(s.op, s.op.length);
  endtask

  task automatic check_interrupt();
    if (intr_req === 1'b1)
      intr_high_edges++;

    // No transfer from the cycle after intr_req is seen until it falls
    if (intr_prev) begin
      if (req_ready !== 1'b0 || sd_ready !== 1'b0)
        fail($sformatf("req_ready %b sd_ready %b while intr_req is high", req_ready, sd_ready));
    end
    if (intr_ack === 1'b1) begin
      if (intr_high_edges == 0 && intr_low_count > 2)
        fail("intr_ack high without intr_req");
      if (intr_state == 1) begin
        if (next_answer != strings.size())
          fail($sformatf("intr_ack with %0d strings unanswered", strings.size() - next_answer));
        if (int'(intr_bytes) != (episode_stops != 0 ? episode_first_bytes : 0))
          fail($sformatf("intr_bytes %0d, expected %0d", intr_bytes, episode_stops != 0 ? episode_first_bytes : 0));
        episode_ack_bytes = int'(intr_bytes);
        intr_state = 2;
        intr_hold_count = 0;
      end else if (intr_state == 2 && int'(intr_bytes) != episode_ack_bytes) begin
        fail("intr_bytes changed while intr_ack is high");
      end
    end else if (intr_state == 2 && intr_req === 1'b1) begin
      fail("intr_ack fell while intr_req is high");
    end
    if (intr_state == 1 && intr_high_edges > 6000)
      fail("intr_ack did not rise within 6000 cycles");
  endtask

  task automatic core_sample();
    if (!rst_n || rst_low_edges != 0 || (reset_start >= 0 && cycle <= reset_start + 2))
      return;
    check_interrupt();
    if (rsp_valid === 1'b1)
      check_response();
    if (req_valid && req_ready === 1'b1) begin
      accept_packet();
      if (intr_after_accept >= 0) begin
        intr_at_cycle     = cycle + intr_after_accept;
        intr_after_accept = -1;
      end
    end
    if (sd_valid && sd_ready === 1'b1) begin
      void'(beat_q.pop_front());
      beat_cycle[beats_taken] = cycle;
      beats_taken++;
      last_progress = cycle;
    end
  endtask

  task automatic present_next();
    op_t op;
    op = program_q[0];
    presented_op = op;
    presenting   = 1'b1;
    if (op.kind != REQ_CONFIG) begin
      presented_id = next_id;
      next_id++;
    end
    for (int k = 0; k < beats_of(op); k++)
      beat_q.push_back(copy_beat(op, k));
    beats_pushed += beats_of(op);
    presented_beat_end = beats_pushed;
    req_type_next        <= op.kind;
    req_id_next          <= presented_id;
    req_page_next        <= op.page;
    req_offset_next      <= 12'(op.offset);
    req_length_next      <= 13'(op.length);
    req_memtype_next     <= op.memtype;
    req_fault_next       <= op.fault;
    req_pattern_next     <= op.pattern;
    req_pattern_len_next <= op.pattern_len;
    req_src_offset_next  <= 6'(op.src_start % BYTES);
    req_cfg_addr_next    <= op.cfg_addr;
    req_cfg_data_next    <= op.cfg_data;
  endtask

  task automatic core_drive();
    bit may_present;
    req_valid_next <= 1'b0;
    sd_valid_next  <= 1'b0;
    if (reset_request) begin
      intr_req_next <= 1'b0;
      return;
    end

    // Interrupt: raise, hold until ack, drop, then restart the stopped strings
    case (intr_state)
      0: begin
        if ((intr_at_cycle >= 0 && cycle + 1 >= intr_at_cycle)
            || (intr_at_requests >= 0 && total_requests >= intr_at_requests)) begin
          intr_at_cycle    = -1;
          intr_at_requests = -1;
          intr_state       = 1;
          intr_req_next        <= 1'b1;
          presenting       = 1'b0;
          beat_q.delete();
          beats_pushed        = beats_taken;
          episode_stops       = 0;
          episode_first_bytes = 0;
          episodes++;
          return;
        end
      end
      1: begin
        intr_req_next <= 1'b1;
        return;
      end
      2: begin
        intr_hold_count++;
        if (intr_hold_count < intr_hold) begin
          intr_req_next <= 1'b1;
          return;
        end
        intr_req_next   <= 1'b0;
        intr_state  = 0;
        for (int i = restart_q.size() - 1; i >= 0; i--)
          program_q.push_front(restart_q[i]);
        restart_q.delete();
        return;
      end
      default: ;
    endcase

    // Packets. New packets wait while a fallback is open, so that reason 7 arises only where a
    // test clears wait_fallback and the order of acceptance and response is never in doubt.
    if (presenting) begin
      req_valid_next <= 1'b1;
    end else if (program_q.size() != 0) begin
      may_present = !(wait_fallback && fallbacks_open != 0);
      if (may_present)
        may_present = chance(req_rate);
      if (may_present) begin
        present_next();
        req_valid_next <= 1'b1;
      end
    end

    // Store data: hold a beat until it is taken
    if (beat_q.size() != 0 && !(sd_stop_at >= 0 && beats_taken >= sd_stop_at && !sd_valid)) begin
      if (sd_valid && sd_ready !== 1'b1 && rst_n) begin
        sd_valid_next <= 1'b1;
      end else if (chance(sd_rate) || !rst_n) begin
        sd_valid_next <= 1'b1;
        sd_data_next  <= beat_q[0];
        if (!rst_n)
          first_cycle_sd++;
      end
    end
    if (!rst_n && presenting)
      first_cycle_req++;
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (trace)
      trace_ports();
    check_reset_rules();
    l2_sample();
    core_sample();
    intr_prev = rst_n && intr_req === 1'b1;
    if (intr_req === 1'b1)
      last_intr_cycle = cycle;
    if (intr_req === 1'b1 && rst_n && rst_high_edges == 1)
      first_cycle_intr++;
    if (!rst_n || intr_req !== 1'b1) begin
      intr_low_count++;
      intr_high_edges = 0;
    end else begin
      intr_low_count = 0;
    end

    // Reset: every model drops its side with the engine
    rst_n_next <= !reset_request;
    if (reset_request && rst_n) begin
      foreach (records[r])
        if (records[r].merged_from >= 0 && (records[r].state == REC_REQUESTED || records[r].state == REC_GRANTED))
          combined_in_reset++;
      held_watch.delete();
      l2_ignore   = 1'b1;
      presenting  = 1'b0;
      beat_q.delete();
      beats_pushed = beats_taken;
      strings.delete();
      records.delete();
      line_q.delete();
      reset_order();
      restart_q.delete();
      resend_q.delete();
      next_answer    = 0;
      fallbacks_open = 0;
      intr_state     = 0;
      cfg = reset_config();
      late_stores.delete();
      l2_reset();
      ref_mem = mem;
    end
    link_seen = (l2_link_ready === 1'b1);

    core_drive();
    l2_drive();

    if (measure_window && window_start >= 0 && cycle >= window_start && cycle < window_start + 2048) begin
      if (req_valid && req_ready !== 1'b1)
        window_blocked++;
      window_strings += strings.size() - next_answer;
      if (strings.size() - next_answer > window_strings_max)
        window_strings_max = strings.size() - next_answer;
    end
    if (measure_window && !window_done && window_start < 0 && first_request_cycle >= 0)
      window_start = first_request_cycle + 8 * LINES_PER_BANK + 64;
    if (measure_window && !window_done && window_start >= 0 && cycle == window_start + 2048) begin
      window_done = 1'b1;
      if (program_q.size() == 0 && !presenting) begin
        bit waiting_lines;
        waiting_lines = 1'b0;
        foreach (line_q[line])
          if (records[line_q[line][0]].state == REC_PENDING)
            waiting_lines = 1'b1;
        if (!waiting_lines)
          fail("the workload ran dry inside the measuring window");
      end
    end

    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
    if (work_pending() && cycle - last_progress > 5000 && rst_n) begin
      fail("watchdog: no transfer on any port for 5000 cycles");
      finish_run();
    end
  end

  // ==========================================================================
  // Test control
  // ==========================================================================

  task automatic set_defaults();
    req_rate          = 100;
    sd_rate           = 100;
    wait_fallback     = 1'b1;
    lat_min           = 20;
    lat_max           = 60;
    gnt_order         = ORDER_OLDEST;
    turn_cycles       = 0;
    turn_latency      = 0;
    burst_timeout     = 40;
    req_credit_delay  = 1;
    wr_credit_delay   = 1;
    req_credit_hold   = 1'b0;
    wr_credit_hold    = 1'b0;
    gnt_credit_lag    = 0;
    race_grant_snoop  = 0;
    race_snoop_grant  = 0;
    snoop_rate        = 0;
    intr_hold         = 3;
    defer_min         = 1;
    defer_max         = 20;
  endtask

  task automatic send(input op_t op);
    program_q.push_back(op);
  endtask

  task automatic configure(input bit enable, input bit partial, input int short_len);
    send(config_op(CFG_CTRL, {30'd0, partial, enable}));
    send(config_op(CFG_SHORT_LEN, 32'(short_len)));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int start;
    start = cycle;
    while (work_pending() && cycle - start < limit)
      @(negedge clk);
    if (work_pending())
      fail($sformatf("traffic not drained after %0d cycles (%0d packets, %0d strings unanswered, %0d lines)",
                     limit, program_q.size(), strings.size() - next_answer, line_q.num()));
    wait_cycles(20);
  endtask

  task automatic interrupt_at(input int requests);
    intr_at_requests = total_requests + requests;
  endtask

  task automatic check_memory();
    int compared;
    compared = 0;
    foreach (owned[line])
      if (is_owned(line))
        fail($sformatf("line %h still owned by the engine at the end", line));
    foreach (ref_mem[line]) begin
      data_t seen;
      int diff;
      seen = memory_line(line);
      diff = first_difference(seen, ref_mem[line], '1);
      compared++;
      if (diff >= 0)
        fail($sformatf("final memory: line %h byte %0d is %h, program order gives %h", line, diff,
                       seen[8*diff +: 8], ref_mem[line][8*diff +: 8]));
    end
    foreach (mem[line]) begin
      if (!ref_mem.exists(line) && memory_line(line) !== initial_line(line))
        fail($sformatf("final memory: line %h written but no string covers it", line));
    end
    $display("final memory: %0d lines compared", compared);
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition)
      fail($sformatf("not exercised: %s", what));
  endtask

  task automatic finish_run();
    $display("summary: %0d cycles, %0d requests, %0d grants, %0d write-outs, %0d responses, %0d snoops",
             cycle, total_requests, total_grants, total_writes, total_responses, total_snoops);
    $display("summary: snoops must-hit %0d must-miss %0d; hits owned %0d requested %0d waiting %0d shared %0d draining %0d",
             must_hits, must_misses, hits_by_label[LABEL_OWNED], hits_by_label[LABEL_REQUESTED],
             hits_by_label[LABEL_WAITING], hits_by_label[LABEL_SHARED], hits_by_label[LABEL_DRAINING]);
    $display("summary: copies of one line: %0d younger, %0d deferred requests, %0d deferred grants, %0d at most, %0d snoop waits with a younger copy",
             younger_copies, deferred_requests, deferred_grants, most_copies, shared_waits);
    $display("summary: longest time from an older copy's write-out, or its own ownership time, to the next copy's grant %0d cycles",
             longest_release);
    $display("summary: shared lines %0d, combined %0d (fill-fill %0d fill-copy %0d copy-fill %0d copy-copy %0d, %0d younger copies, %0d held for an earlier grant), two copies %0d either %0d partial %0d ends %0d one-line %0d gap %0d beats",
             shared_pairs, combined_lines, combined_kinds[0], combined_kinds[1], combined_kinds[2], combined_kinds[3],
             combined_younger, combined_held, two_copies[PAIR_EITHER] + two_copies[PAIR_MUST], two_copies[PAIR_PARTIAL],
             two_copies[PAIR_ENDS], two_copies[PAIR_ONE_LINE], two_copies[PAIR_GAP], two_copies[PAIR_BEATS]);
    $display("summary: status done %0d fallback %0d stopped %0d; reasons %0d %0d %0d %0d %0d %0d %0d",
             status_seen[0], status_seen[1], status_seen[2], reason_seen[1], reason_seen[2], reason_seen[3],
             reason_seen[4], reason_seen[5], reason_seen[6], reason_seen[7]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
      $error("fse_tb: %0d checks failed", errors);
    end
    $finish;
  endtask

  `include "fse_tb_tests.svh"

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    req_valid = 1'b0;
    sd_valid  = 1'b0;
    intr_req  = 1'b0;
    l2_req_credit = 1'b0;
    l2_wr_credit  = 1'b0;
    l2_gnt_valid  = 1'b0;
    snoop_valid_q = 1'b0;
    snoop_first_valid = 1'b0;
    snoop_addr_q  = '0;
    snoop_first_addr = '0;
    req_type = '0; req_id = '0; req_page = '0; req_offset = '0; req_length = '0; req_memtype = '0;
    req_fault = '0; req_pattern = '0; req_pattern_len = '0; req_src_offset = '0; req_cfg_addr = '0;
    req_cfg_data = '0; sd_data = '0; l2_gnt_tag = '0; l2_gnt_data = '0;
    rst_n_next = '0;
    req_valid_next = '0;
    req_type_next = '0;
    req_id_next = '0;
    req_page_next = '0;
    req_offset_next = '0;
    req_length_next = '0;
    req_memtype_next = '0;
    req_fault_next = '0;
    req_pattern_next = '0;
    req_pattern_len_next = '0;
    req_src_offset_next = '0;
    req_cfg_addr_next = '0;
    req_cfg_data_next = '0;
    sd_valid_next = '0;
    sd_data_next = '0;
    intr_req_next = '0;
    l2_req_credit_next = '0;
    l2_wr_credit_next = '0;
    l2_gnt_valid_next = '0;
    l2_gnt_tag_next = '0;
    l2_gnt_data_next = '0;
    snoop_valid_q_next = '0;
    snoop_addr_q_next = '0;
    next_id = '0;
    presented_id = '0;
    cycle = 0;
    errors = 0;
    max_cycles = 200000;
    last_progress = 0;
    intr_state = 0;
    intr_at_cycle = -1;
    intr_at_requests = -1;
    first_request_cycle = -1;
    window_start = -1;
    late_window_start = -1;
    last_gnt_cycle = -10;
    reset_start = -1;
    ready_low_until = -1;
    shortest_reset = 1000;
    watch_bank = -1;
    foreach (last_slot_entry[b]) begin
      last_slot_entry[b] = -1;
      held_entries[b]    = '0;
      spaced_entries[b]  = '0;
    end
    intr_after_accept = -1;
    last_intr_cycle = -1;
    sd_stop_at = -1;
    reset_request = 1'b1;
    cfg = reset_config();
    gnt_credits = GNT_CREDITS;
    reset_order();
    set_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");

    // Negative runs of the snoop test only, never in design.json: +plant=owned_short sends one line
    // too few and +plant=no_credit returns no write-out credit in unmarked_after_miss, so that its
    // two guards are seen to fire
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    void'(random32());
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset
    wait_cycles(30);
    reset_request = 1'b0;
    wait_cycles(30);
    run_test(test_name);
    wait_quiet(20000);
    check_memory();
    finish_run();
  end

endmodule
