// ============================================================================
// fse_tb_tests.svh : directed and random test sequences
// ============================================================================

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  function automatic logic [63:0] random_pattern();
    logic [31:0] high;
    logic [31:0] low;
    high = random32();
    low  = random32();
    return {high, low};
  endfunction

  function automatic op_t random_fill(input logic [27:0] page, input int offset, input int length);
    logic [63:0] pattern;
    int pattern_len;
    pattern     = random_pattern();
    pattern_len = random_range(1, 8);
    return fill_op(page, offset, length, pattern, pattern_len);
  endfunction

  function automatic op_t random_copy(input logic [27:0] page, input int offset, input int length);
    int src_offset;
    int key;
    src_offset = random_range(0, 63);
    key        = int'(random32() & 32'h7fffffff);
    return copy_op(page, offset, length, src_offset, key);
  endfunction

  function automatic op_t random_string(input logic [27:0] page, input int offset, input int length);
    if (chance(50))
      return random_fill(page, offset, length);
    return random_copy(page, offset, length);
  endfunction

  // Back-to-back strings that cover a page; neighbours share their boundary line
  task automatic send_page(input logic [27:0] page, input int start, input int min_length,
                           input int max_length, input bit copies);
    int offset;
    int length;
    offset = start;
    while (offset < 4096) begin
      length = random_range(min_length, max_length);
      if (offset + length > 4096 || 4096 - offset - length < min_length)
        length = 4096 - offset;
      if (copies)
        send(random_string(page, offset, length));
      else
        send(random_fill(page, offset, length));
      offset += length;
    end
  endtask

  // Line offsets inside a page that map to one bank
  function automatic int bank_line(input logic [27:0] page, input int bank, input int n);
    int count;
    count = 0;
    for (int j = 0; j < 64; j++) begin
      if (int'(bank_of({page, 6'(j)})) == bank) begin
        if (count == n)
          return j;
        count++;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Directed cases from the protocol models
  // ==========================================================================

  function automatic data_t random_line();
    data_t result;
    for (int word = 0; word < 16; word++)
      result[32*word +: 32] = random32();
    return result;
  endfunction

  // Record of the oldest string's line at an address, once it is in the given state
  task automatic wait_for_line(input line_t line, input int state, input int limit, output int record);
    int start;
    start  = cycle;
    record = -1;
    while (cycle - start < limit) begin
      if (line_q.exists(line) && records[line_q[line][0]].state == state) begin
        record = line_q[line][0];
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("line %h did not reach state %0d within %0d cycles", line, state, limit));
  endtask

  // The L2 grants a line it is snooping, in the snoop's cycle or right after the answer.
  // Owned lines of the same bank wait for write-out credits, so the snooped line must go first.
  task automatic snoop_with_grant(input logic [27:0] page, input bit same_cycle);
    line_t line;
    int record;
    int moment;
    int expected;
    int stores;
    int bank;
    line   = {page, 6'd0};
    bank   = int'(bank_of(line));
    stores = other_stores_done;
    lat_min = 1;
    lat_max = 3;
    wr_credit_hold = 1'b1;
    send(random_fill(page + 28'd1, 0, 4096));
    wait_cycles(400);

    // Hold the line's request, then grant and snoop it at chosen cycles
    lat_min = 5000;
    lat_max = 5000;
    send(random_fill(page, 16, 32));
    wait_for_line(line, REC_REQUESTED, 2000, record);
    if (record < 0)
      return;
    moment = cycle + 3;
    foreach (gnt_pool[i])
      if (gnt_pool[i].record == record)
        gnt_pool[i].ready = same_cycle ? moment : moment + 1;
    other_store[line] = random_line();
    snoop_plan.push_back('{cycle: moment, addr: {line, 6'(random_range(0, 63))}});
    wait_for_line(line, REC_GRANTED, 40, record);
    if (record < 0)
      return;
    expected = same_cycle ? moment : moment + SNOOP_LATENCY + 1;
    if (records[record].gnt_cycle != expected)
      fail($sformatf("bench L2: grant for line %h at cycle %0d, expected %0d", line,
                     records[record].gnt_cycle, expected));
    wait_cycles(8);

    // Write-out credits back: the snooped line is the next beat of its bank
    watch_bank = bank;
    watch_from = cycle;
    watch_seen = 1'b0;
    wr_credit_hold = 1'b0;
    lat_min = 5;
    lat_max = 30;
    wait_quiet(5000);
    if (!watch_seen || watch_line != line)
      fail($sformatf("snooped line %h was not the next beat of bank %0d (line %h went first)", line, bank,
                     watch_line));
    watch_bank = -1;
    if (other_stores_done != stores + 1)
      fail($sformatf("the other core's store to line %h was not made", line));
  endtask

  // Every entry of every bank requested, each snooped, and lines never sent snooped between them
  task automatic snoop_every_entry(input logic [27:0] page);
    int start;
    int count;
    lat_min = 5000;
    lat_max = 5000;
    for (int p = 0; p < 4; p++)
      send(random_fill(page + 28'(p), 0, 4096));
    start = cycle;
    last_request_cycle = cycle;
    while (cycle - last_request_cycle < 64 && cycle - start < 4000)
      wait_cycles(1);
    count = 0;
    foreach (line_q[line]) begin
      if (records[line_q[line][0]].state != REC_REQUESTED)
        continue;
      snoop_plan.push_back('{cycle: cycle + 2 + 2 * count, addr: {line, 6'(random_range(0, 63))}});
      snoop_plan.push_back('{cycle: cycle + 3 + 2 * count, addr: {28'hfff_f00 ^ line[33:6], line[5:0], 6'd0}});
      count++;
    end
    if (count != BANKS * LINES_PER_BANK)
      fail($sformatf("not exercised: %0d lines requested at once, expected every entry", count));
    wait_cycles(2 * count + 20);
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + random_range(1, 40);
    lat_min = 5;
    lat_max = 30;
    wait_quiet(10000);
  endtask

  // Every owned line of every bank snooped in every cycle from its mark until it has left l2_wr_.
  // One write-out credit at a time lets the marked line go next, and every snoop before its beat
  // is at the port must hit, however far the bank has got with the beat.
  task automatic snoop_through_writeout(input logic [27:0] page);
    int targets[$];
    int start;
    int credits;
    lat_min = 1;
    lat_max = 5;
    wr_credit_hold = 1'b1;
    wait_cycles(2);

    // Spend the write-out credits still held on a short fill first. Their beats would otherwise free
    // entries for lines of the pages, in banks that depend on the slot arbitration.
    credits = WR_CREDITS - wr_out;
    if (credits > 0)
      send(random_fill(page, 0, credits * BYTES));
    start = cycle;
    while (wr_out < WR_CREDITS && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(20);
    if (wr_out != WR_CREDITS)
      fail($sformatf("not exercised: %0d of %0d write-out credits spent before the pages", wr_out, WR_CREDITS));

    // Eight lines of every bank in each page
    for (int p = 1; p <= 4; p++)
      send(random_fill(page + 28'(p), 0, 4096));
    wait_requests_stop(6000);
    wait_cycles(20);
    foreach (records[r])
      if (records[r].state == REC_GRANTED)
        targets.push_back(r);
    if (targets.size() != BANKS * LINES_PER_BANK)
      fail($sformatf("not exercised: %0d owned lines, expected every entry", targets.size()));

    // Another credit only if a beat of another bank took the one before
    foreach (targets[i]) begin
      int r;
      r     = targets[i];
      start = cycle;
      while (records[r].state == REC_GRANTED && cycle - start < 120) begin
        snoop_plan.push_back('{cycle: cycle + 1, addr: {records[r].line, 6'(random_range(0, 63))}});
        if ((cycle - start) % 30 == 4)
          wr_credit_hold = 1'b0;
        wait_cycles(1);
        wr_credit_hold = 1'b1;
      end
    end
    wr_credit_hold = 1'b0;
    wait_quiet(20000);
  endtask

  // A line sent after a snoop of its address missed carries no mark. With unmarked lines below it
  // in its bank, it leaves in the round-robin order from the entry after the bank's last beat. The
  // line takes entries 1 to 7 in turn, and the write-out credits come back one at a time.
  task automatic unmarked_after_miss(input logic [27:0] page, input int bank);
    int start;
    lat_min = 1;
    lat_max = 4;
    wr_credit_hold = 1'b1;
    send(random_fill(page, 0, WR_CREDITS * BYTES));
    start = cycle;
    while (wr_out < WR_CREDITS && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(20);

    for (int x = 1; x < 8; x++) begin
      logic [27:0] line_page;
      int first;
      int pointer;
      int entry;
      int ahead;
      bit placed;
      line_t missed;
      if (wr_out != WR_CREDITS || outstanding_by_bank[bank] != 0) begin
        fail($sformatf("not exercised: bank %0d empty with every write-out credit spent", bank));
        break;
      end

      // The missed line goes above the entry that the pointer names
      pointer   = (last_slot_entry[bank] + 1) % LINES_PER_BANK;
      entry     = pointer == x ? x + 1 : x;
      ahead     = pointer < entry ? pointer : 0;
      line_page = page + 28'(x);
      missed    = {line_page, 6'(bank_line(line_page, bank, entry))};
      snoop_plan.push_back('{cycle: cycle + 2, addr: {missed, 6'(random_range(0, 63))}});
      wait_cycles(2 + SNOOP_LATENCY + 2);
      first = records.size();
      for (int k = 0; k <= entry - int'(plant == "owned_short"); k++)
        send(random_fill(line_page, 64 * bank_line(line_page, bank, k), BYTES));
      start = cycle;
      while (!(records.size() == first + entry + 1 && records[first + entry].state == REC_GRANTED)
             && cycle - start < 400)
        wait_cycles(1);
      wait_cycles(30);
      placed = records.size() == first + entry + 1;
      for (int k = 0; k <= entry && placed; k++)
        placed = records[first + k].state == REC_GRANTED && records[first + k].tag[4:0] == 5'(k);
      if (!placed) begin
        fail($sformatf("not exercised: lines owned in entries 0 to %0d of bank %0d", entry, bank));
        break;
      end

      watch_bank = bank;
      watch_from = cycle;
      watch_seen = 1'b0;
      for (int k = 0; k <= entry; k++) begin
        wr_credit_hold = plant == "no_credit";
        wait_cycles(1);
        wr_credit_hold = 1'b1;
        if (k == 0) begin
          start = cycle;
          while (!watch_seen && cycle - start < 40)
            wait_cycles(1);
          if (!watch_seen)
            fail($sformatf("bank %0d wrote no line out with one credit returned", bank));
          else if (watch_line != records[first + ahead].line)
            fail($sformatf("bank %0d wrote line %h first, but entry %0d after its last beat holds line %h (line %h missed its snoop before it was sent)",
                           bank, watch_line, ahead, records[first + ahead].line, missed));
          watch_bank = -1;
        end
        wait_cycles(4);
      end
      start = cycle;
      while (outstanding_by_bank[bank] != 0 && cycle - start < 200)
        wait_cycles(1);
    end
    wr_credit_hold = 1'b0;
    wait_quiet(2000);
  endtask

  // An interrupt in the cycles right after a packet is taken
  task automatic interrupt_after_accept();
    for (int delay = 0; delay < 4; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        op_t op;
        if (kind == 1)
          op = random_copy(28'h0080020 + 28'(delay), 300 * kind, 500);
        else
          op = random_fill(28'h0080020 + 28'(delay), 300 * kind, kind == 2 ? 100 : 500);
        if (kind == 2)
          op.fault = 1'b1;
        intr_after_accept = delay;
        send(op);
        wait_quiet(20000);
      end
    end
    intr_after_accept = -1;
  endtask

  // A younger line of an address reaches its bank at every distance from the older line's write-out
  task automatic release_sweep(input logic [27:0] page);
    int gap_min;
    int early;
    lat_min = 10;
    lat_max = 10;
    req_credit_delay = 0;
    wr_credit_delay  = 0;
    configure(1'b1, 1'b0, 1);
    wait_quiet(2000);
    gap_min = 1000;
    early   = 0;
    for (int delay = 1; delay <= 48; delay++) begin
      int first;
      int older;
      int younger;
      first = strings.size();
      send(random_fill(page, 64 * delay, 32));
      while (program_q.size() != 0)
        wait_cycles(1);
      wait_cycles(delay - 1);
      send(random_fill(page, 64 * delay + 32, 32));
      wait_quiet(2000);
      if (strings.size() != first + 2 || next_answer != strings.size()) begin
        fail($sformatf("pair at delay %0d not answered", delay));
        continue;
      end
      older   = strings[first].first_record;
      younger = strings[first + 1].first_record;
      if (records[younger].wr_cycle <= records[older].wr_cycle)
        fail($sformatf("delay %0d: line %h written at %0d, the older string's copy at %0d", delay,
                       records[younger].line, records[younger].wr_cycle, records[older].wr_cycle));
      if (records[younger].req_cycle < records[older].wr_cycle)
        early++;
      if (records[younger].gnt_cycle - records[older].wr_cycle < gap_min)
        gap_min = records[younger].gnt_cycle - records[older].wr_cycle;
    end
    $display("release sweep: %0d younger lines requested before the older beat, shortest gap to the younger grant %0d cycles",
             early, gap_min);
  endtask

  // Every entry of a bank in use, the next line for that bank, no write-out credits
  task automatic full_bank_slot(input logic [27:0] page);
    int start;
    int head;
    int snooped;
    int bank;
    lat_min = 1;
    lat_max = 5;
    req_credit_delay = 0;
    wr_credit_delay  = 1;
    wr_credit_hold   = 1'b1;
    for (int p = 0; p < 5; p++)
      send(random_fill(page + 28'(p), 0, 4096));
    start = cycle;
    last_request_cycle = cycle;
    while (cycle - last_request_cycle < 64 && cycle - start < 6000)
      wait_cycles(1);

    // The line at the splitter head is the oldest one not yet requested
    head = -1;
    foreach (records[r])
      if (records[r].state == REC_PENDING) begin
        head = r;
        break;
      end
    if (head < 0) begin
      fail("not exercised: a line waiting for a full bank");
      wr_credit_hold = 1'b0;
      return;
    end
    bank = int'(bank_of(records[head].line));
    if (outstanding_by_bank[bank] != LINES_PER_BANK)
      fail($sformatf("not exercised: bank %0d of the waiting line %h holds %0d lines", bank,
                     records[head].line, outstanding_by_bank[bank]));
    else
      bank_full_seen++;
    snooped = -1;
    foreach (records[r])
      if (records[r].state == REC_GRANTED && int'(bank_of(records[r].line)) == bank
          && (snooped < 0 || records[r].tag[4:0] > records[snooped].tag[4:0]))
        snooped = r;
    if (snooped < 0) begin
      fail($sformatf("no owned line in the full bank %0d", bank));
      wr_credit_hold = 1'b0;
      return;
    end

    // Snoop the owned line of the highest entry, then return one credit a cycle once the hit is in
    snoop_plan.push_back('{cycle: cycle + 2, addr: {records[snooped].line, 6'd0}});
    wait_cycles(2 + SNOOP_LATENCY + 2);
    watch_bank = bank;
    watch_from = cycle;
    watch_seen = 1'b0;
    wr_credit_hold = 1'b0;
    wait_quiet(6000);
    if (!watch_seen || watch_line != records[snooped].line)
      fail($sformatf("snooped line %h of the full bank %0d was not its next beat (line %h went first)",
                     records[snooped].line, bank, watch_line));
    watch_bank = -1;
  endtask

  // One-line strings into an empty bank, two to a line from entry `shift` on. The lines after the
  // first 32 refill the low entries while the high ones still wait for their requests.
  task automatic bank_entry_chains(input logic [27:0] page, input int bank, input int shift);
    int first;
    int entry;
    int offset;
    int length;
    logic [27:0] line_page;
    int line_offset;
    first = records.size();
    lat_min = 5000;
    lat_max = 5000;
    entry = 0;
    while (entry < LINES_PER_BANK + 24) begin
      line_page   = page + 28'(entry / 8);
      line_offset = 64 * bank_line(line_page, bank, entry % 8);
      if (entry < LINES_PER_BANK - 1 && entry >= shift && (entry - shift) % 2 == 0) begin
        offset = random_range(1, 16);
        length = random_range(1, 15);
        send(random_fill(line_page, line_offset + offset, length));
        offset = random_range(32, 48);
        length = random_range(1, 15);
        send(random_fill(line_page, line_offset + offset, length));
        entry += 2;
      end else begin
        offset = random_range(1, 40);
        length = random_range(1, 20);
        send(random_fill(line_page, line_offset + offset, length));
        entry++;
      end
    end

    // Grants held until every entry is in use
    wait_cycles(200);
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + random_range(1, 30);
    lat_min = 5;
    lat_max = 30;
    wait_quiet(20000);

    // Lowest free entry first
    for (int k = 0; k < LINES_PER_BANK; k++)
      if (records[first + k].tag[7:0] !== {3'(bank), 5'(k)})
        fail($sformatf("line %0d into the empty bank %0d has tag %h, expected entry %0d", k, bank,
                       records[first + k].tag, k));
  endtask

  // Each line left in a free entry, sent again in entry order, lands at or below that entry, so the
  // stale copy is still there to be compared and must not hold the new line
  task automatic resend_entry_lines(input int bank);
    line_t sent[$];
    line_t line;
    for (int e = 0; e < LINES_PER_BANK; e++) begin
      bit again;
      if (!entry_line_known[bank][e]) begin
        fail($sformatf("not exercised: entry %0d of bank %0d has held no line", e, bank));
        continue;
      end
      line  = entry_line_seen[bank][e];
      again = 1'b0;
      foreach (sent[i])
        if (sent[i] == line)
          again = 1'b1;
      if (again)
        continue;
      sent.push_back(line);
      send(random_fill(line[LINE_BITS-1:6], 64 * int'(line[5:0]), 64));
    end
    wait_quiet(20000);
  endtask

  // ==========================================================================
  // workload: sustained throughput
  // ==========================================================================

  task automatic test_workload();
    logic [27:0] page;
    int start;
    lat_min          = 7 * LINES_PER_BANK;
    lat_max          = 7 * LINES_PER_BANK;
    req_credit_delay = 1;
    wr_credit_delay  = 1;
    measure_window   = 1'b1;
    page = 28'h0010000;

    // Unaligned fills of 1,000 bytes and more, contiguous across pages
    for (int p = 0; p < 20; p++) begin
      send_page(page, p == 0 ? 37 : 0, 1000, 3000, 1'b0);
      page++;
    end

    // Long copies
    for (int p = 0; p < 4; p++) begin
      send(copy_op(page, 0, 4096, 0, 1000 + p));
      page++;
    end

    // Short strings at a 4 KB pitch
    for (int p = 0; p < 40; p++) begin
      send(random_fill(page, 0, 12 * BYTES));
      page++;
    end

    for (int p = 0; p < 16; p++) begin
      start = random_range(1, 63);
      send_page(page, start, 1000, 3000, 1'b0);
      page++;
    end

    wait_quiet(40000);
    if (!window_done)
      fail("the measuring window of 2,048 cycles was not completed");
    else
      $display("FIGURE lines_per_cycle %0.6f", real'(window_requests) / 2048.0);
    $display("window: cycles %0d to %0d, %0d lines requested", window_start, window_start + 2047, window_requests);
    $display("window: a packet waited on req_ready in %0d cycles, strings in flight %0.1f on average, %0d at most",
             window_blocked, real'(window_strings) / 2048.0, window_strings_max);
  endtask

  // ==========================================================================
  // spread and stream: throughput late in long runs
  // ==========================================================================

  task automatic arm_late_window();
    late_window_armed  = 1'b1;
    late_window_start  = -1;
    late_window_writes = 0;
  endtask

  // The core must still be offering packets when the window closes
  task automatic measure_late_window(input string name, output int writes);
    int start;
    start = cycle;
    while ((late_window_start < 0 || cycle < late_window_start + LATE_WINDOW_CYCLES) && cycle - start < 60000)
      @(negedge clk);
    late_window_armed = 1'b0;
    writes = late_window_writes;
    if (late_window_start < 0 || cycle < late_window_start + LATE_WINDOW_CYCLES) begin
      fail($sformatf("%s: the window of %0d cycles was not completed", name, LATE_WINDOW_CYCLES));
      return;
    end
    if (program_q.size() == 0 && !presenting)
      fail($sformatf("%s: the packets ran out inside the window", name));
    $display("FIGURE lines_per_cycle_%s %0.6f", name, real'(writes) / real'(LATE_WINDOW_CYCLES));
    $display("window: %0d write-outs in cycles %0d to %0d", writes, late_window_start,
             late_window_start + LATE_WINDOW_CYCLES - 1);
  endtask

  // Ownership at a random cycle of its own from the earliest latency to 224 cycles after each
  // request, so grants leave request order. The earliest is 160 cycles for spread and 1 for
  // spread_wide, and +grant_earliest=224 gives every grant exactly 224 cycles after its request.
  // +fills=N sends N fills of a page instead of 150, for traces that run past the window.
  task automatic test_spread(input string name, input int earliest);
    logic [27:0] page;
    cfg_t reset_cfg;
    int writes;
    int fills;
    lat_min   = earliest;
    lat_max   = 7 * LINES_PER_BANK;
    gnt_order = ORDER_BOOKED;
    if ($value$plusargs("grant_earliest=%d", lat_min) && (lat_min < 1 || lat_min > lat_max))
      fail($sformatf("%s: grant_earliest %0d outside 1 to %0d", name, lat_min, lat_max));
    if (!$value$plusargs("fills=%d", fills))
      fills = 150;
    if (fills < 150) begin
      fail($sformatf("%s: fills %0d below 150", name, fills));
      return;
    end
    reset_cfg = reset_config();
    if (cfg.enable != reset_cfg.enable || cfg.partial != reset_cfg.partial)
      send(config_op(CFG_CTRL, {30'd0, reset_cfg.partial, reset_cfg.enable}));
    send(config_op(CFG_SHORT_LEN, 32'd64));
    arm_late_window();

    page = 28'h0100000;
    for (int p = 0; p < fills; p++) begin
      send(random_fill(page, 0, 4096));
      page++;
    end

    measure_late_window(name, writes);
    $display("%s: grants %0d to %0d cycles after their requests", name, lat_min, lat_max);
    if (writes < LATE_WINDOW_CYCLES)
      fail($sformatf("%s: %0d write-outs in %0d cycles, below one line a cycle", name, writes, LATE_WINDOW_CYCLES));

    // Runs longer than 150 fills are drained here, one line a cycle for each
    // extra fill on top of the usual 20,000 cycles, because the drain after the
    // test ends would cut them off before their last write-out.
    if (fills > 150)
      wait_quiet(20000 + (fills - 150) * PAGE_BYTES / BYTES);
    send(config_op(CFG_SHORT_LEN, 32'(SHORT_LEN_RESET)));
  endtask

  // Back-to-back fills of 12 to 16 lines that cover each page, every shared line combined. Ownership
  // comes 64 cycles after each request, except that each bank in turn, for the 256 cycles in which
  // it takes 32 lines, is granted as soon as a grant cycle is free. That bank's lines are owned long
  // before their strings open, and then wait for write-out slots while every other bank also holds
  // owned lines. The short latency leaves every bank free entries, so the order of write-out slots
  // among banks holding owned lines sets the rate.
  task automatic test_turns();
    logic [27:0] page;
    cfg_t reset_cfg;
    int writes;
    lat_min      = 1;
    lat_max      = 7 * LINES_PER_BANK;
    gnt_order    = ORDER_BOOKED;
    turn_cycles  = 8 * LINES_PER_BANK;
    turn_latency = 2 * LINES_PER_BANK;
    reset_cfg    = reset_config();
    configure(reset_cfg.enable, reset_cfg.partial, int'(SHORT_LEN_RESET));
    arm_late_window();

    page = 28'h0120000;
    for (int p = 0; p < 150; p++) begin
      send_page(page, 0, 12 * BYTES, 16 * BYTES, 1'b0);
      page++;
    end

    measure_late_window("turns", writes);
    $display("turns: each bank in turn granted at once for %0d cycles, the others %0d cycles after their requests",
             turn_cycles, turn_latency);
    if (writes < LATE_WINDOW_CYCLES)
      fail($sformatf("turns: %0d write-outs in %0d cycles, below one line a cycle", writes, LATE_WINDOW_CYCLES));
  endtask

  // Chains of 12-line fills, five to a page, with ownership exactly 224 cycles after each request
  task automatic test_stream(input string name, input int start, input int pitch, input bit partial);
    logic [27:0] page;
    int writes;
    lat_min   = 7 * LINES_PER_BANK;
    lat_max   = 7 * LINES_PER_BANK;
    gnt_order = ORDER_OLDEST;
    configure(1'b1, partial, 128);
    arm_late_window();

    page = 28'h0110000;
    for (int p = 0; p < 120; p++) begin
      for (int k = 0; k < 5; k++)
        send(random_fill(page, start + k * pitch, 12 * BYTES));
      page++;
    end

    measure_late_window(name, writes);
    configure(1'b1, 1'b0, 128);
  endtask

  // ==========================================================================
  // fill: every pattern length, offsets, partial lines and configuration
  // ==========================================================================

  task automatic test_fill();
    int offsets[6] = '{0, 1, 31, 63, 100, 3990};
    int lengths[7] = '{1, 3, 8, 64, 65, 129, 300};
    logic [27:0] page;
    int length;
    lat_min    = 5;
    lat_max    = 100;
    snoop_rate = 10;
    configure(1'b1, 1'b0, 1);
    for (int partial = 0; partial < 2; partial++) begin
      if (partial == 1)
        configure(1'b1, 1'b1, 1);
      for (int pattern_len = 1; pattern_len <= 8; pattern_len++) begin
        foreach (offsets[i]) begin
          for (int k = 0; k < 2; k++) begin
            page   = 28'h0020000 + 28'(random_range(0, 4));
            length = lengths[random_range(0, 6)];
            if (offsets[i] + length > 4096)
              length = 4096 - offsets[i];
            send(fill_op(page, offsets[i], length, random_pattern(), pattern_len));
          end
        end
        if (partial == 1 && pattern_len == 2)
          break;
      end
    end
    wait_quiet(20000);

    // SHORT_LEN takes effect in request order
    configure(1'b1, 1'b0, 200);
    send(random_fill(28'h0021000, 10, 199));
    send(random_fill(28'h0021000, 300, 200));

    // ENABLE off: every string falls back, reserved packets too
    send(config_op(CFG_CTRL, 32'h0000_0000));
    send(random_fill(28'h0021001, 0, 1000));
    begin
      op_t reserved;
      reserved = random_fill(28'h0021001, 0, 500);
      reserved.kind = REQ_RESERVED;
      send(reserved);
    end
    send(random_copy(28'h0021001, 1000, 400));

    // An unused register number is ignored
    send(config_op(CFG_CTRL, 32'h0000_0001));
    send(config_op(4'd5, 32'hffff_ffff));
    send(config_op(4'd15, 32'h0000_0000));
    send(random_fill(28'h0021002, 7, 700));

    // SHORT_LEN 0 still sends a zero-length string back
    send(config_op(CFG_SHORT_LEN, 32'd0));
    send(random_fill(28'h0021002, 900, 0));
    send(random_fill(28'h0021002, 1000, 1));

    // PARTIAL changes between strings in flight
    for (int i = 0; i < 6; i++) begin
      send(config_op(CFG_CTRL, {30'd0, 1'(i % 2), 1'b1}));
      send(random_fill(28'h0021003, 100 + 333 * i, 301));
    end
    configure(1'b1, 1'b0, 128);
    wait_quiet(20000);
    require(reason_seen[FB_SHORT] >= 2, "short fallback from SHORT_LEN");
    require(reason_seen[FB_DISABLED] >= 3, "disabled fallback");
  endtask

  // ==========================================================================
  // copy: source and destination alignment, slow store data, page ends
  // ==========================================================================

  task automatic test_copy();
    int offsets[5] = '{0, 5, 33, 62, 63};
    int lengths[8] = '{1, 60, 64, 65, 127, 200, 700, 1500};
    logic [27:0] page;
    int length;
    int offset;
    int key;
    lat_min    = 10;
    lat_max    = 80;
    snoop_rate = 10;
    configure(1'b1, 1'b0, 1);
    foreach (offsets[d]) begin
      foreach (offsets[s]) begin
        page   = 28'h0030000 + 28'(random_range(0, 3));
        length = lengths[random_range(0, 7)];
        offset = offsets[d] + 64 * random_range(0, 20);
        key    = int'(random32() & 32'h7fffffff);
        send(copy_op(page, offset, length, offsets[s], key));
      end
    end

    // Page ends
    send(copy_op(28'h0030010, 4095, 1, 40, 77));
    send(copy_op(28'h0030011, 3000, 1096, 63, 78));
    send(copy_op(28'h0030012, 0, 4096, 1, 79));
    send(copy_op(28'h0030013, 1, 4095, 0, 80));
    wait_quiet(20000);

    // Slow store data with fast grants
    lat_min = 1;
    lat_max = 3;
    sd_rate = 20;
    for (int i = 0; i < 12; i++) begin
      offset = random_range(0, 2000);
      length = random_range(100, 2000);
      send(random_copy(28'h0030020 + 28'(i % 3), offset, length));
    end
    wait_quiet(30000);

    // Gaps between packets, partial lines
    sd_rate  = 70;
    req_rate = 40;
    lat_min  = 5;
    lat_max  = 60;
    configure(1'b1, 1'b1, 1);
    for (int i = 0; i < 10; i++) begin
      offset = random_range(0, 3000);
      length = random_range(1, 1000);
      send(random_copy(28'h0030030, offset, length));
    end
    configure(1'b1, 1'b0, 128);
    wait_quiet(20000);
  endtask

  // ==========================================================================
  // fallback: every reason, ordering of fallbacks and older strings
  // ==========================================================================

  task automatic test_fallback();
    op_t op;
    lat_min = 20;
    lat_max = 120;

    // Reasons 1 to 6, and their order
    send(config_op(CFG_CTRL, 32'h0));
    op = random_fill(28'h0040000, 0, 100);
    op.memtype = 3'd0;
    send(op);
    send(config_op(CFG_CTRL, 32'h1));
    op = random_fill(28'h0040000, 0, 300);
    op.kind = REQ_RESERVED;
    send(op);
    send(fill_op(28'h0040000, 0, 300, 64'h1122334455667788, 0));
    send(fill_op(28'h0040000, 0, 300, 64'h1122334455667788, 9));
    op = fill_op(28'h0040000, 0, 300, 64'h1122334455667788, 15);
    op.memtype = 3'd0;
    send(op);
    for (int memtype = 0; memtype < 8; memtype++) begin
      if (memtype == 6)
        continue;
      op = random_string(28'h0040001, 64 * memtype, 300);
      op.memtype = 3'(memtype);
      op.fault   = memtype[0];
      send(op);
    end
    op = random_copy(28'h0040002, 10, 400);
    op.fault = 1'b1;
    send(op);
    op = random_fill(28'h0040002, 10, 10);
    op.fault = 1'b1;
    send(op);
    send(random_fill(28'h0040003, 0, 127));
    send(random_copy(28'h0040003, 200, 127));
    send(random_fill(28'h0040003, 400, 0));
    send(random_fill(28'h0040003, 4000, 60));
    send(random_fill(28'h0040004, 4000, 97));
    send(random_copy(28'h0040004, 4095, 200));
    send(random_fill(28'h0040004, 3968, 128));
    send(random_fill(28'h0040005, 0, 4096));
    wait_quiet(20000);

    // A fallback behind an older string on the same lines, then strings behind it
    wait_fallback = 1'b0;
    for (int round = 0; round < 3; round++) begin
      logic [27:0] page;
      page = 28'h0040010 + 28'(round);
      send(random_string(page, 5, 3000));
      op = random_fill(page, 2000 + 7 * round, 500);
      op.fault = 1'b1;
      send(op);
      op = random_string(page, 2100, 600);
      op.resend = 1'b1;
      send(op);
      op = random_fill(page, 2200, 300);
      op.fault = 1'b1;
      send(op);
      send(random_string(page, 2300, 400));
      wait_quiet(20000);
      while (resend_q.size() != 0)
        send(resend_q.pop_front());
      wait_quiet(20000);
    end
    wait_fallback = 1'b1;
    for (int reason = FB_DISABLED; reason <= FB_ORDER; reason++)
      require(reason_seen[reason] != 0, $sformatf("fallback reason %0d", reason));
  endtask

  // ==========================================================================
  // snoop: every bank and entry state, both races
  // ==========================================================================

  task automatic test_snoop();
    logic [27:0] page;
    int start;
    int length;
    lat_min          = 40;
    lat_max          = 120;
    snoop_rate       = 60;
    race_grant_snoop = 20;
    race_snoop_grant = 15;
    page = 28'h0050000;
    for (int p = 0; p < 3; p++) begin
      start = random_range(1, 63);
      send_page(page, start, 200, 1500, 1'b1);
      page++;
    end
    wait_cycles(400);

    // Lines waiting for request credits
    req_credit_hold = 1'b1;
    send_page(page, 3, 300, 1200, 1'b0);
    page++;
    wait_cycles(300);
    req_credit_hold = 1'b0;
    wait_cycles(200);

    // Owned lines waiting for write-out credits
    wr_credit_hold = 1'b1;
    send_page(page, 9, 300, 1200, 1'b1);
    page++;
    wait_cycles(400);
    wr_credit_hold = 1'b0;

    // Grants in the same cycle as the snoop, and short strings sharing lines
    lat_min = 2;
    lat_max = 30;
    race_grant_snoop = 50;
    configure(1'b1, 1'b0, 1);
    for (int i = 0; i < 40; i++) begin
      length = random_range(30, 90);
      send(random_string(page, 40 * i, length));
    end
    page++;
    send_page(page, 0, 100, 600, 1'b1);
    wait_quiet(30000);
    page++;

    // Grant and snoop to one line in one cycle, then a grant right after the answer
    snoop_rate       = 0;
    race_grant_snoop = 0;
    race_snoop_grant = 0;
    for (int round = 0; round < 2; round++) begin
      snoop_with_grant(page, 1'b1);
      snoop_with_grant(page + 28'd2, 1'b0);
      page += 28'd4;
    end
    snoop_every_entry(page);
    page += 4;
    snoop_through_writeout(page);
    page += 5;
    for (int bank = 0; bank < BANKS; bank++) begin
      unmarked_after_miss(page, bank);
      page += 8;
    end

    require(hits_by_label[LABEL_OWNED] != 0, "snoop hit on an owned line");
    require(hits_by_label[LABEL_REQUESTED] != 0, "snoop hit on a requested line");
    require(hits_by_label[LABEL_WAITING] != 0, "snoop hit on a line waiting for its request");
    require(hits_by_label[LABEL_SHARED] != 0, "snoop hit on a line with two entries");
    require(hits_by_label[LABEL_DRAINING] != 0, "snoop hit on a draining line");
    for (int b = 0; b < BANKS; b++)
      require(hits_by_bank[b] != 0, $sformatf("required snoop hit in bank %0d", b));
    require(must_misses != 0, "snoop of a line never sent");
    require(race_grant_snoop_seen != 0, "grant then snoop within four cycles");
    require(same_cycle_race_seen != 0, "grant and snoop in one cycle");
    require(race_snoop_grant_seen != 0, "snoop then grant");
    require(waits_done != 0, "L2 wait ended by a write-out");
  endtask

  // ==========================================================================
  // credits: every credited channel exhausted and returned
  // ==========================================================================

  // Seven-line fills that each start in `bank`, while the bank holds owned lines of older strings.
  // At every string end the next line is in that bank, and the look-ahead must keep slot grants off
  // it, so the stream's requests leave l2_req_ in consecutive cycles. Write-out credits come back
  // only once the stream is requested. With seven lines the bank's regrant hold has run out at each
  // string end, and shorter strings outrun the intake.
  task automatic slot_lookahead(input logic [27:0] page, input int bank);
    int owned_first;
    int stream_first;
    int stream_strings;
    int first;
    int last;
    int start;
    int owned;
    lat_min = 1;
    lat_max = 4;
    configure(1'b1, 1'b0, 1);
    wr_credit_hold = 1'b1;
    send(random_fill(page, 0, WR_CREDITS * BYTES));
    start = cycle;
    while (wr_out < WR_CREDITS && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(20);

    // Owned whole lines in the bank, one a string
    owned_first = strings.size();
    for (int n = 0; n < 8; n++)
      send(random_fill(page + 1, 64 * bank_line(page + 1, bank, n), BYTES));
    while (program_q.size() != 0 || presenting)
      wait_cycles(1);
    wait_cycles(60);

    // The stream, granted only after it has been cut
    lat_min = 300;
    lat_max = 300;
    stream_first   = strings.size();
    stream_strings = 0;
    for (int p = 2; p < 4; p++)
      for (int m = 0; m < 7; m++) begin
        send(random_fill(page + p, 64 * bank_line(page + p, bank, m), 7 * BYTES));
        stream_strings++;
      end
    start = cycle;
    while ((strings.size() <= stream_first || records[strings[stream_first].first_record].state == REC_PENDING)
           && cycle - start < 500)
      wait_cycles(1);
    owned = 0;
    for (int s = owned_first; s < stream_first; s++)
      if (records[strings[s].first_record].state == REC_GRANTED)
        owned++;
    wr_credit_hold = 1'b0;

    start = cycle;
    while ((strings.size() < stream_first + stream_strings
            || records[strings[stream_first + stream_strings - 1].first_record + 6].state == REC_PENDING)
           && cycle - start < 500)
      wait_cycles(1);
    if (owned != 8 || strings.size() < stream_first + stream_strings) begin
      fail($sformatf("not exercised: %0d owned lines in bank %0d as the stream of %0d strings began", owned,
                     bank, stream_strings));
    end else begin
      first = strings[stream_first].first_record;
      last  = strings[stream_first + stream_strings - 1].first_record + 6;
      for (int r = first; r < last; r++)
        if (records[r + 1].req_cycle != records[r].req_cycle + 1) begin
          fail($sformatf("lines %h and %h of seven-line fills into bank %0d with owned lines, requested at cycles %0d and %0d: a line was not sent in the cycle after the one before it",
                         records[r].line, records[r + 1].line, bank, records[r].req_cycle, records[r + 1].req_cycle));
          break;
        end
    end
    wait_quiet(4000);
    lat_min = 5;
    lat_max = 30;
    configure(1'b1, 1'b0, 128);
  endtask

  // Pool entry of a requested line, or -1
  function automatic int pool_entry(input int r);
    foreach (gnt_pool[i])
      if (gnt_pool[i].record == r)
        return i;
    return -1;
  endfunction

  // Three one-line strings with every write-out credit spent and no line offered. The oldest goes
  // to the lone bank, which the slot search reaches first, and the other two to the pair bank. The
  // youngest is granted in the cycle that one credit comes back. Both count from the same slot
  // decision, where the pair bank holds two owned lines and goes ahead of the lone bank, so its
  // older line must be the beat written. Every bank takes a turn as the pair bank.
  task automatic slot_backlog(input logic [27:0] page);
    bit covered[BANKS];
    int start;
    int credits;
    lat_min = 1;
    lat_max = 4;
    configure(1'b1, 1'b0, 1);
    wr_credit_hold = 1'b1;
    wait_cycles(2);

    // Spend the write-out credits on one fill
    credits = WR_CREDITS - wr_out;
    if (credits > 0)
      send(random_fill(page, 0, credits * BYTES));
    start = cycle;
    while ((wr_out < WR_CREDITS || line_q.num() != 0) && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(20);

    // Grants only when planned
    lat_min = 5000;
    lat_max = 5000;
    for (int round = 0; round < 4 * BANKS; round++) begin
      logic [27:0] line_page;
      int first;
      int lines[3];
      int last;
      int lone_bank;
      int pair_bank;
      int planned[3];
      int writes;
      int grant;
      int index;
      int seen;
      line_t written;
      bit placed;
      bit done;

      done = 1'b1;
      foreach (covered[b])
        done &= covered[b];
      if (done)
        break;
      if (wr_out != WR_CREDITS || line_q.num() != 0 || recent_writes.size() == 0) begin
        fail($sformatf("not exercised: %0d of %0d write-out credits spent and %0d lines in flight before round %0d",
                       wr_out, WR_CREDITS, line_q.num(), round));
        break;
      end

      // Lone bank below the last beat's, pair bank the next one not yet covered
      last      = int'(bank_of(recent_writes[$]));
      lone_bank = (last + BANKS - 1) % BANKS;
      pair_bank = -1;
      for (int k = 1; k < BANKS && pair_bank < 0; k++)
        if (!covered[(lone_bank + BANKS - k) % BANKS])
          pair_bank = (lone_bank + BANKS - k) % BANKS;
      if (pair_bank < 0)
        pair_bank = (lone_bank + BANKS / 2) % BANKS;

      // Oldest string in the lone bank, two younger ones in the pair bank
      line_page = page + 28'(1 + round);
      first     = strings.size();
      send(random_fill(line_page, 64 * bank_line(line_page, lone_bank, 0), BYTES));
      send(random_fill(line_page, 64 * bank_line(line_page, pair_bank, 0), BYTES));
      send(random_fill(line_page, 64 * bank_line(line_page, pair_bank, 1), BYTES));
      start = cycle;
      placed = 1'b0;
      while (!placed && cycle - start < 300) begin
        wait_cycles(1);
        placed = strings.size() == first + 3;
        for (int s = 0; s < 3 && placed; s++) begin
          lines[s] = strings[first + s].first_record;
          placed   = strings[first + s].records == 1 && records[lines[s]].state == REC_REQUESTED;
        end
      end
      if (!placed) begin
        fail($sformatf("not exercised: three one-line strings into banks %0d and %0d not requested", lone_bank,
                       pair_bank));
        break;
      end

      // Older lines granted and left to open
      writes = total_writes;
      planned[0] = cycle + 3;
      planned[1] = cycle + 5;
      for (int s = 0; s < 2; s++) begin
        index = pool_entry(lines[s]);
        if (index >= 0)
          gnt_pool[index].ready = planned[s];
      end
      wait_cycles(40);

      // Youngest grant and one write-out credit in the same cycle
      grant = cycle + 4;
      index = pool_entry(lines[2]);
      if (index >= 0)
        gnt_pool[index].ready = grant;
      while (cycle < grant - 2)
        wait_cycles(1);
      wr_credit_hold = 1'b0;
      wait_cycles(1);
      wr_credit_hold = 1'b1;
      credits = wr_out;
      wait_cycles(1);
      placed = index >= 0 && cycle == grant && credits == WR_CREDITS && wr_out == WR_CREDITS - 1
               && total_writes == writes;
      for (int s = 0; s < 3; s++)
        placed &= records[lines[s]].state == REC_GRANTED && records[lines[s]].gnt_cycle == (s < 2 ? planned[s] : grant);
      if (!placed) begin
        fail($sformatf("not exercised: lines %h, %h and %h granted at cycles %0d, %0d and %0d, planned %0d, %0d and %0d, with %0d and then %0d write-out credits spent around the credit planned for cycle %0d",
                       records[lines[0]].line, records[lines[1]].line, records[lines[2]].line,
                       records[lines[0]].gnt_cycle, records[lines[1]].gnt_cycle, records[lines[2]].gnt_cycle,
                       planned[0], planned[1], grant, credits, wr_out, grant));
        break;
      end

      // One beat, from the pair bank
      seen = -1;
      while (seen < 0 && cycle < grant + 20) begin
        wait_cycles(1);
        if (total_writes != writes) begin
          seen    = cycle;
          written = recent_writes[$];
        end
      end
      if (seen < 0)
        fail($sformatf("no write-out within 20 cycles of the write-out credit of cycle %0d", grant));
      else if (written != records[lines[1]].line)
        fail($sformatf("bank %0d holding two owned lines after the grant of cycle %0d, bank %0d one: the credit of that cycle wrote line %h of bank %0d at cycle %0d, expected line %h of bank %0d",
                       pair_bank, grant, lone_bank, written, int'(bank_of(written)), seen, records[lines[1]].line,
                       pair_bank));

      // Two more credits, one at a time
      for (int k = 0; k < 2; k++) begin
        wr_credit_hold = 1'b0;
        wait_cycles(1);
        wr_credit_hold = 1'b1;
        wait_cycles(4);
      end
      start = cycle;
      while (line_q.num() != 0 && cycle - start < 200)
        wait_cycles(1);
      wait_cycles(10);
      covered[pair_bank] = 1'b1;
    end

    foreach (covered[b])
      require(covered[b], $sformatf("bank %0d holding two owned lines as a write-out credit returns", b));
    wr_credit_hold = 1'b0;
    wait_quiet(4000);
    lat_min = 5;
    lat_max = 30;
    configure(1'b1, 1'b0, 128);
  endtask

  task automatic test_credits();
    logic [27:0] page;
    lat_min = 5;
    lat_max = 30;
    page = 28'h0060000;

    req_credit_hold = 1'b1;
    send_page(page, 17, 500, 1500, 1'b0);
    page++;
    wait_cycles(300);
    req_credit_hold = 1'b0;
    wait_quiet(20000);

    wr_credit_hold = 1'b1;
    send_page(page, 0, 500, 1500, 1'b1);
    page++;
    wait_cycles(300);
    wr_credit_hold = 1'b0;
    wait_quiet(20000);

    // The L2 uses returned grant credits late, so it runs out of them
    gnt_credit_lag = 25;
    lat_min = 1;
    lat_max = 4;
    send_page(page, 5, 500, 1500, 1'b1);
    page++;
    wait_quiet(20000);
    gnt_credit_lag = 0;

    // Credits returned in the cycles the engine uses them
    req_credit_delay = 0;
    wr_credit_delay  = 0;
    lat_min = 0;
    lat_max = 2;
    send_page(page, 0, 1000, 3000, 1'b0);
    wait_quiet(20000);
    req_credit_delay = 1;
    wr_credit_delay  = 1;
    page++;

    slot_lookahead(page, 5);
    slot_backlog(page + 4);

    require(req_exhausted != 0, "request credits exhausted");
    require(wr_exhausted != 0, "write-out credits exhausted");
    require(gnt_exhausted != 0, "grant credits exhausted at the L2");
    require(req_credit_meet != 0, "request credit returned in the cycle of a request");
    require(wr_credit_meet != 0, "write-out credit returned in the cycle of a write-out");
  endtask

  // ==========================================================================
  // shared: lines shared between strings, full bank, RFO grants to one bank
  // ==========================================================================

  task automatic test_shared();
    logic [27:0] page;
    line_t line;
    int start;
    int offset;
    int length;
    configure(1'b1, 1'b0, 1);
    page = 28'h0070000;

    // Head and tail lines shared, oldest and newest grant first
    for (int order = 0; order < 2; order++) begin
      gnt_order = order == 0 ? ORDER_OLDEST : ORDER_NEWEST;
      lat_min = 30;
      lat_max = 150;
      start = random_range(1, 63);
      send_page(page, start, 70, 400, 1'b1);
      page++;
      start = random_range(1, 63);
      send_page(page, start, 1000, 1500, 1'b1);
      page++;
      wait_quiet(20000);
    end
    gnt_order = ORDER_OLDEST;

    // Three and more strings in one line
    lat_min = 10;
    lat_max = 80;
    for (int i = 0; i < 8; i++) begin
      int base;
      base = 64 * random_range(0, 63);
      send(random_string(page, base, 10));
      send(random_string(page, base + 10, 20));
      send(random_string(page, base + 30, 34));
      if (i % 2 == 1) begin
        send(random_string(page, base + 1, 1));
        send(random_string(page, base + 2, 62));
      end
    end
    send(random_string(page + 1, 50, 20));
    send(random_string(page + 1, 70, 100));
    send(random_string(page + 1, 170, 30));
    page += 2;
    wait_quiet(20000);

    // Every entry full, with slow store data and fast grants
    lat_min = 1;
    lat_max = 3;
    sd_rate = 30;
    wr_credit_hold = 1'b1;
    for (int p = 0; p < 5; p++) begin
      send(copy_op(page, 0, 4096, random_range(0, 63), 5000 + p));
      page++;
    end
    begin
      int start;
      start = cycle;
      while (outstanding_by_bank[0] < LINES_PER_BANK && cycle - start < 4000)
        wait_cycles(1);
    end
    wait_cycles(20);
    foreach (line_q[l]) begin
      if (records[line_q[l][0]].state == REC_GRANTED && bank_of(l) == 3'd0 && snoop_plan.size() < 4)
        snoop_plan.push_back('{cycle: cycle + 2 + 3 * snoop_plan.size(), addr: {l, 6'd0}});
    end
    wait_cycles(60);
    wr_credit_hold = 1'b0;
    sd_rate = 100;
    wait_quiet(20000);

    // Read-for-ownership grants to one bank in consecutive cycles
    gnt_order = ORDER_BURST;
    lat_min = 10;
    lat_max = 30;
    for (int p = 0; p < 2 * BANKS; p++) begin
      for (int n = 0; n < 8; n++) begin
        offset = 64 * bank_line(page, p % BANKS, n) + random_range(1, 40);
        length = random_range(3, 20);
        send(random_string(page, offset, length));
      end
      page++;
    end
    wait_quiet(20000);
    gnt_order = ORDER_OLDEST;
    page++;

    release_sweep(page);
    page++;
    full_bank_slot(page);
    page += 5;

    // Address chains and grant buffers in every entry
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int shift = 0; shift < 2; shift++) begin
        bank_entry_chains(page, bank, shift);
        page += 7;
        resend_entry_lines(bank);
      end
    end
    configure(1'b1, 1'b0, 128);
    wait_quiet(1000);

    require(bank_full_seen != 0, "every entry of one bank in flight");
    require(rfo_pairs != 0, "read-for-ownership grants to one bank in consecutive cycles");
    require(hits_by_label[LABEL_OWNED] != 0, "snoop hit on an owned line of a full bank");
    for (int bank = 0; bank < BANKS; bank++)
      require(chain_entries[bank][LINES_PER_BANK-2:0] == '1,
              $sformatf("a younger copy in flight as every entry of bank %0d below the last is written out", bank));
  endtask

  // ==========================================================================
  // interrupt: stop, committed progress and restart
  // ==========================================================================

  task automatic test_interrupt();
    op_t op;
    int offset;
    int length;
    lat_min = 30;
    lat_max = 90;

    // A long fill, cut after ten requests
    send(random_fill(28'h0080000, 33, 4000));
    interrupt_at(10);
    wait_quiet(20000);

    // A copy with slow store data, cut after five requests
    sd_rate = 25;
    send(copy_op(28'h0080001, 40, 3000, 17, 4242));
    interrupt_at(5);
    wait_quiet(20000);
    sd_rate = 100;

    // Strings not yet started are stopped with no bytes
    send(random_fill(28'h0080002, 100, 1500));
    send(random_copy(28'h0080002, 1600, 1500));
    send(random_fill(28'h0080003, 0, 1500));
    interrupt_at(8);
    wait_quiet(20000);

    // A string waiting for its fallback
    wait_fallback = 1'b0;
    send(random_fill(28'h0080004, 0, 3000));
    op = random_fill(28'h0080004, 3100, 500);
    op.fault = 1'b1;
    send(op);
    send(random_fill(28'h0080005, 0, 500));
    interrupt_at(30);
    wait_quiet(20000);
    wait_fallback = 1'b1;

    interrupt_after_accept();

    // Nothing in flight
    intr_at_cycle = cycle + 3;
    wait_quiet(2000);

    // Cuts at random points, with slow store data and held credits
    for (int i = 0; i < 5; i++) begin
      sd_rate = random_range(20, 100);
      intr_hold = random_range(1, 20);
      for (int k = 0; k < 3; k++) begin
        offset = random_range(0, 1000);
        length = random_range(200, 3000);
        send(random_string(28'h0080010 + 28'(i), offset, length));
      end
      if (i == 4)
        wr_credit_hold = 1'b1;
      interrupt_at(random_range(1, 60));
      wait_cycles(300);
      wr_credit_hold = 1'b0;
      wait_quiet(20000);
    end
    require(stopped_partial != 0, "a string stopped part of the way");
    require(episodes >= 9, "every interrupt raised");
  endtask

  // ==========================================================================
  // reset: mid-traffic reset and the first cycle after it
  // ==========================================================================

  // The core presents a packet, and its first beat if any, and the L2 snoops, in the first cycles
  task automatic release_reset_with(input op_t op);
    program_q.push_front(op);
    first_snoop_armed = 1'b1;
    reset_request = 1'b0;
  endtask

  task automatic release_reset_with_traffic();
    release_reset_with(copy_op(28'h0090100, 64, 500, 3, 9999));
  endtask

  // Reset while a younger copy's request waits at the L2 behind a grant, then a ragged string on
  // that line in the first cycle after it, which must be an ordinary read for ownership
  task automatic reset_with_deferred_copy(input logic [27:0] page, input int bank);
    int n;
    int offset;
    int length;
    spend_write_credits(page);
    n      = bank_line(page + 1, bank, 1);
    offset = random_range(1, 20);
    length = random_range(5, 20);
    send(random_fill(page + 1, 64 * n + offset, length));
    offset = random_range(30, 50);
    length = random_range(1, 10);
    send(random_fill(page + 1, 64 * n + offset, length));
    wait_requests_stop(2000);
    reset_request = 1'b1;
    wait_cycles(12);
    wr_credit_hold = 1'b0;
    offset = random_range(1, 30);
    length = random_range(1, 30);
    release_reset_with(random_fill(page + 1, 64 * n + offset, length));
    wait_quiet(20000);
  endtask

  task automatic test_reset();
    int pulse_widths[3] = '{1, 2, 5};
    int start;
    lat_min          = 20;
    lat_max          = 80;
    snoop_rate       = 30;
    race_grant_snoop = 10;
    race_snoop_grant = 10;
    for (int p = 0; p < 3; p++) begin
      start = random_range(0, 63);
      send_page(28'h0090000 + 28'(p), start, 200, 1200, 1'b1);
    end
    wait_cycles(400);

    // Reset in mid-traffic; grants and credits at the first chance after it
    reset_request = 1'b1;
    wait_cycles(12);
    lat_min = 0;
    lat_max = 0;
    req_credit_delay = 0;
    wr_credit_delay  = 0;
    release_reset_with_traffic();
    wait_cycles(300);
    lat_min = 20;
    lat_max = 80;
    wait_quiet(20000);

    // Reset while an interrupt waits for its answer
    send(random_fill(28'h0090010, 7, 4000));
    interrupt_at(6);
    wait_cycles(40);
    reset_request = 1'b1;
    wait_cycles(6);
    release_reset_with_traffic();
    wait_quiet(20000);

    // Reset while the engine holds no credits
    req_credit_hold = 1'b1;
    wr_credit_hold  = 1'b1;
    for (int p = 0; p < 2; p++)
      send_page(28'h0090020 + 28'(p), 0, 500, 1500, 1'b1);
    wait_cycles(300);
    reset_request = 1'b1;
    wait_cycles(20);
    req_credit_hold = 1'b0;
    wr_credit_hold  = 1'b0;
    release_reset_with_traffic();
    wait_quiet(20000);

    reset_with_deferred_copy(28'h0090040, 3);

    // Pulses of one, two and five cycles in mid-traffic
    foreach (pulse_widths[i]) begin
      start = random_range(0, 63);
      send_page(28'h0090030 + 28'(i), start, 200, 1200, 1'b1);
      wait_cycles(150 + 37 * i);
      reset_request = 1'b1;
      lat_min = 0;
      lat_max = 0;
      wait_cycles(pulse_widths[i]);
      release_reset_with_traffic();
      wait_cycles(300);
      lat_min = 20;
      lat_max = 80;
      wait_quiet(20000);
    end
    require(shortest_reset == 1, "a reset pulse of one cycle");
    require(first_cycle_req >= 6, "a packet in the first cycle after reset");
    require(first_cycle_sd >= 6, "a beat in the first cycle after reset");
    require(first_cycle_snoop >= 6, "a snoop in the first cycle of the link");
  endtask

  // ==========================================================================
  // random: mixed traffic from the seed
  // ==========================================================================

  task automatic test_random();
    logic [27:0] pages[6];
    foreach (pages[i])
      pages[i] = 28'h00a0000 + 28'(random_range(0, 4095));
    lat_min          = random_range(0, 60);
    lat_max          = lat_min + random_range(0, 250);
    gnt_order        = random_range(0, 3);
    snoop_rate       = random_range(0, 50);
    race_grant_snoop = random_range(0, 20);
    race_snoop_grant = random_range(0, 20);
    req_credit_delay = random_range(0, 8);
    wr_credit_delay  = random_range(0, 8);
    for (int i = 0; i < 300; i++) begin
      int kind;
      int offset;
      int length;
      int page_index;
      bit partial;
      bit enable;
      op_t op;
      kind = random_range(0, 99);
      if (kind < 6) begin
        partial = 1'(random_range(0, 1));
        enable  = random_range(0, 9) != 0;
        send(config_op(CFG_CTRL, {30'd0, partial, enable}));
        continue;
      end
      if (kind < 10) begin
        send(config_op(CFG_SHORT_LEN, 32'(random_range(0, 300))));
        continue;
      end
      offset = random_range(0, 4095);
      if (chance(30))
        length = random_range(0, 130);
      else
        length = random_range(1, 4096 - offset);
      if (chance(3))
        length = random_range(4097 - offset, 4100 - offset + 200);
      page_index = random_range(0, 5);
      op = random_string(pages[page_index], offset, length);
      if (op.kind == REQ_COPY && length == 0)
        op.length = 1;
      if (chance(3))
        op.memtype = 3'(random_range(0, 7));
      if (chance(3))
        op.fault = 1'b1;
      if (op.kind == REQ_FILL) begin
        if (chance(3))
          op.pattern_len = 4'(random_range(0, 15));
      end
      if (chance(2))
        op.kind = REQ_RESERVED;
      send(op);
      if (chance(4))
        interrupt_at(random_range(0, 40));
      if (i % 40 == 39) begin
        sd_rate  = random_range(20, 100);
        req_rate = random_range(30, 100);
        req_credit_hold = chance(20);
        wr_credit_hold  = chance(20);
        wait_cycles(random_range(0, 400));
        req_credit_hold = 1'b0;
        wr_credit_hold  = 1'b0;
      end
    end
    send(config_op(CFG_CTRL, 32'h1));
    wait_quiet(40000);
  endtask

  // ==========================================================================
  // order: grants in reverse string order and the reader's snoops
  // ==========================================================================

  task automatic wait_requests_stop(input int limit);
    int start;
    start = cycle;
    last_request_cycle = cycle;
    while (cycle - last_request_cycle < 64 && cycle - start < limit)
      wait_cycles(1);
  endtask

  // Held grants all become ready at once, and the newest request is granted first
  task automatic grant_newest_first();
    gnt_order = ORDER_NEWEST;
    lat_min   = 1;
    lat_max   = 4;
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle;
  endtask

  task automatic check_strings_done(input int first, input int done_before, input string what);
    if (next_answer != strings.size())
      fail($sformatf("%s: %0d strings unanswered", what, strings.size() - next_answer));
    else if (status_seen[RSP_DONE] - done_before != strings.size() - first)
      fail($sformatf("%s: %0d of %0d strings answered done", what, status_seen[RSP_DONE] - done_before,
                     strings.size() - first));
  endtask

  // Requested line of a string, other than `skip`, in the given state
  function automatic int string_line(input int string_index, input int state, input int skip);
    for (int j = 0; j < strings[string_index].records; j++) begin
      int r;
      r = strings[string_index].first_record + j;
      if (records[r].state == state && r != skip)
        return r;
    end
    return -1;
  endfunction

  // Back-to-back strings sharing their boundary lines, every grant held until the requests stop
  task automatic reverse_strings(input logic [27:0] page, input int count, input int min_length,
                                 input int max_length);
    int first;
    int done_before;
    int offset;
    int length;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    offset  = random_range(1, 63);
    for (int i = 0; i < count; i++) begin
      length = random_range(min_length, max_length);
      send(random_string(page, offset, length));
      offset += length;
    end
    wait_requests_stop(4000);
    grant_newest_first();
    wait_quiet(20000);
    check_strings_done(first, done_before, "strings granted newest first");
    gnt_order = ORDER_OLDEST;
  endtask

  // The reader loads a line of the later string, then a line of the earlier one. The later line is
  // owned and snooped while the earlier string waits for grants, so the L2 waits on it and goes on
  // granting the earlier string, whose lines must all be granted before the later line leaves.
  task automatic reader_case(input logic [27:0] page);
    int first;
    int done_before;
    int start;
    int marked;
    int later;
    int earlier;
    bit waiting;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    send(random_string(page, random_range(1, 63), random_range(500, 700)));
    send(random_string(page, 64 * 12 + random_range(1, 63), random_range(700, 900)));
    wait_requests_stop(4000);

    // A line of the later string marked before its grant
    marked = string_line(first + 1, REC_REQUESTED, -1);
    if (marked < 0)
      fail("not exercised: a requested line of the later string");
    else
      snoop_plan.push_back('{cycle: cycle + 2, addr: {records[marked].line, 6'(random_range(0, 63))}});
    wait_cycles(2 + SNOOP_LATENCY + 2);

    // The later string granted alone
    foreach (gnt_pool[i])
      if (records[gnt_pool[i].record].string_index == first + 1)
        gnt_pool[i].ready = cycle + random_range(1, 8);
    start = cycle;
    while (string_line(first + 1, REC_REQUESTED, -1) >= 0 && cycle - start < 400)
      wait_cycles(1);
    wait_cycles(20);

    // The reader's load of the later line makes the L2 wait on it, unless the line has left
    later = string_line(first + 1, REC_GRANTED, marked);
    if (later < 0)
      later = string_line(first + 1, REC_WRITTEN, marked);
    if (later >= 0) begin
      snoop_plan.push_back('{cycle: cycle + 2, addr: {records[later].line, 6'(random_range(0, 63))}});
      wait_cycles(2 + SNOOP_LATENCY + 2);
      waiting = 1'b0;
      foreach (waits[i])
        if (waits[i].line == records[later].line)
          waiting = 1'b1;
      if (!waiting && records[later].state == REC_GRANTED)
        fail($sformatf("not exercised: L2 waiting on line %h of the later string", records[later].line));
    end else begin
      fail("not exercised: a granted line of the later string");
    end

    // A snoop to an ungranted line of the earlier string is only a notice
    earlier = string_line(first, REC_REQUESTED, -1);
    if (earlier >= 0)
      snoop_plan.push_back('{cycle: cycle + 2, addr: {records[earlier].line, 6'(random_range(0, 63))}});
    wait_cycles(4);

    // The earlier string granted newest first while the L2 waits
    grant_newest_first();
    if (later >= 0) begin
      start = cycle;
      while (records[later].state != REC_WRITTEN && cycle - start < 3000)
        wait_cycles(1);
      if (records[later].state != REC_WRITTEN) begin
        fail($sformatf("line %h of the later string not written out within 3000 cycles", records[later].line));
      end else begin
        for (int j = 0; j < strings[first].records; j++) begin
          int r;
          r = strings[first].first_record + j;
          if (records[r].gnt_cycle < 0 || records[r].gnt_cycle >= records[later].wr_cycle) begin
            fail($sformatf("reader saw line %h of string %0d new, then line %h of string %0d before its grant",
                           records[later].line, first + 1, records[r].line, first));
            break;
          end
        end
      end
    end

    // The reader's load of the earlier line
    earlier = string_line(first, REC_GRANTED, -1);
    if (earlier >= 0)
      snoop_plan.push_back('{cycle: cycle + 2, addr: {records[earlier].line, 6'(random_range(0, 63))}});
    wait_quiet(20000);
    check_strings_done(first, done_before, "reader case");
    gnt_order = ORDER_OLDEST;
  endtask

  // Ragged one-line strings of one bank, two of them on each odd line, granted newest first
  task automatic reverse_ragged_bank(input logic [27:0] page, input int bank);
    int first;
    int done_before;
    int line_offset;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    for (int n = 0; n < 8; n++) begin
      line_offset = 64 * bank_line(page, bank, n);
      send(random_string(page, line_offset + random_range(1, 20), random_range(8, 30)));
      if (n % 2 == 1)
        send(random_string(page, line_offset + random_range(40, 50), random_range(4, 12)));
    end
    wait_requests_stop(4000);
    grant_newest_first();
    wait_quiet(20000);
    check_strings_done(first, done_before, "ragged lines of one bank");
    gnt_order = ORDER_OLDEST;
  endtask

  // A full page spends the write-out credits, which stay with the L2, and leaves its other lines owned
  task automatic spend_write_credits(input logic [27:0] page);
    lat_min = 1;
    lat_max = 4;
    wr_credit_hold = 1'b1;
    send(random_fill(page, 0, 4096));
    wait_requests_stop(4000);
  endtask

  // A later string's ragged lines take grant buffers of a bank while an earlier string's ragged line
  // in that bank is held behind an owned line of its address. One buffer must stay for the held line.
  task automatic ragged_behind_owned(input logic [27:0] page, input int bank);
    int first;
    int done_before;
    int owner;
    int closed;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    spend_write_credits(page);
    owner = -1;
    for (int j = 0; j < strings[first].records && owner < 0; j++)
      if (records[strings[first].first_record + j].state == REC_GRANTED
          && int'(bank_of(records[strings[first].first_record + j].line)) == bank)
        owner = strings[first].first_record + j;
    if (owner < 0) begin
      fail($sformatf("not exercised: an owned line in bank %0d", bank));
    end else begin
      send(random_fill(page, 64 * int'(records[owner].line[5:0]) + random_range(1, 20), random_range(8, 30)));
      for (int n = 0; n < 4; n++)
        send(random_fill(page + 1, 64 * bank_line(page + 1, bank, n) + random_range(1, 20), random_range(8, 30)));
      wait_requests_stop(2000);
      closed = 0;
      for (int s = first + 2; s < strings.size(); s++)
        if (records[strings[s].first_record].state != REC_PENDING)
          closed++;
      if (closed == 0)
        fail($sformatf("not exercised: a later string's ragged line requested in bank %0d", bank));
    end
    wr_credit_hold = 1'b0;
    wait_quiet(20000);
    check_strings_done(first, done_before, "ragged line behind an owned line");
  endtask

  // Owned lines of an open string beside a marked owned line of a later string in one bank. With
  // earlier_first clear, the open lines must be written out while the later line waits for the earlier
  // string's last grant. With it set, that grant lands before the write-out credits come back, and
  // the marked line must then be the next beat of its bank.
  task automatic marked_beside_open(input logic [27:0] page, input int bank, input bit earlier_first);
    int first;
    int done_before;
    int start;
    int open_line;
    int held;
    int marked;
    bit granting;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    spend_write_credits(page);
    lat_min = 5000;
    lat_max = 5000;
    send(random_fill(page + 1, 64 * bank_line(page + 1, bank, 0), 9 * BYTES));
    send(random_fill(page + 1, 64 * bank_line(page + 1, bank, 2), BYTES));
    wait_requests_stop(2000);
    open_line = strings[first + 1].first_record;
    held      = open_line + 1;
    marked    = strings[first + 2].first_record;
    foreach (gnt_pool[i])
      if (gnt_pool[i].record != held)
        gnt_pool[i].ready = cycle + 1;
    start    = cycle;
    granting = 1'b1;
    while (granting && cycle - start < 400) begin
      wait_cycles(1);
      granting = records[marked].state != REC_GRANTED;
      for (int r = open_line; r < open_line + strings[first + 1].records; r++)
        if (r != held && records[r].state != REC_GRANTED)
          granting = 1'b1;
    end
    snoop_plan.push_back('{cycle: cycle + 2, addr: {records[marked].line, 6'(random_range(0, 63))}});
    wait_cycles(2 + SNOOP_LATENCY + 2);
    if (earlier_first) begin
      foreach (gnt_pool[i])
        gnt_pool[i].ready = cycle + 1;
      wait_cycles(40);
    end

    // Credits back
    wr_credit_hold = 1'b0;
    start = cycle;
    while (records[open_line].state != REC_WRITTEN && cycle - start < 2000)
      wait_cycles(1);
    if (records[open_line].state != REC_WRITTEN)
      fail($sformatf("bank %0d: line %h of an open string not written out beside marked line %h of a later string",
                     bank, records[open_line].line, records[marked].line));
    lat_min = 1;
    lat_max = 4;
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + 1;
    wait_quiet(20000);
    check_strings_done(first, done_before, "marked line beside an open line");
  endtask

  task automatic test_order();
    logic [27:0] page;
    page = 28'h00b0000;

    for (int round = 0; round < 3; round++) begin
      reverse_strings(page, 6, 300, 650);
      page++;
    end
    reader_case(page);
    page++;
    reader_case(page);
    page++;

    // Short strings take every bank's grant buffers
    configure(1'b1, 1'b0, 1);
    reverse_strings(page, 24, 20, 150);
    page++;
    for (int bank = 0; bank < BANKS; bank += 3) begin
      reverse_ragged_bank(page, bank);
      page++;
    end
    for (int bank = 1; bank < BANKS; bank += 3) begin
      ragged_behind_owned(page, bank);
      page += 2;
      marked_beside_open(page, bank, 1'b0);
      page += 2;
      marked_beside_open(page, bank, 1'b1);
      page += 2;
    end

    // Every string slot in use, so that the slot order wraps inside a group
    reverse_strings(page, STRING_SLOTS, 20, 120);
    page++;
    reverse_strings(page, STRING_SLOTS / 2, 20, 120);
    page++;
    reverse_strings(page, STRING_SLOTS, 20, 120);
    page++;

    // Random snoops and both races while grants run newest first
    configure(1'b1, 1'b0, 128);
    snoop_rate       = 30;
    race_grant_snoop = 20;
    race_snoop_grant = 10;
    reverse_strings(page, 8, 150, 450);
    page++;
    snoop_rate       = 0;
    race_grant_snoop = 0;
    race_snoop_grant = 0;

    require(grants_ahead != 0, "a later string's line granted before an earlier string's line");
    require(held_writes != 0, "an owned line held until an older string was granted");
    require(wait_grants != 0, "a grant while the L2 waits on a snoop hit");
    require(waits_done != 0, "L2 wait ended by a write-out");
    require(hits_by_label[LABEL_REQUESTED] != 0, "snoop hit on a requested line");
    require(closed_rfo_seen != 0, "a read for ownership of a string that is not open");
  endtask

  // ==========================================================================
  // deferred: three and more strings on one line, one grant of it at a time
  // ==========================================================================

  // A string over line n of the page: the whole line, part of it, or across its edges
  function automatic op_t line_string(input logic [27:0] page, input int n);
    int shape;
    int start;
    int length;
    int extra;
    shape = random_range(0, 4);
    extra = random_range(1, 63);
    case (shape)
      0: begin
        start  = 64 * n;
        length = 64;
      end
      1: begin
        start  = 64 * n + extra % 62 + 1;
        length = random_range(1, 64 * n + 64 - start);
      end
      2: begin
        start  = 64 * n - extra;
        length = extra + random_range(1, 63);
      end
      3: begin
        start  = 64 * n - extra;
        length = extra + 64 + random_range(1, 63);
      end
      default: begin
        start  = 64 * n;
        length = extra;
      end
    endcase
    return random_string(page, start, length);
  endfunction

  // Rounds of strings over the same six lines, two of them in one bank. PARTIAL changes between
  // strings where asked, so that a line's copies mix reads for ownership and ownership-only requests.
  task automatic stacked_lines(input logic [27:0] page, input bit held, input bit mix_partial);
    int first;
    int done_before;
    int lines[6];
    bit flip;
    bit partial;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lines[0] = bank_line(page, 2, 1);
    lines[1] = bank_line(page, 2, 3);
    for (int k = 2; k < 6; k++)
      lines[k] = random_range(1, 62);
    foreach (lines[k])
      if (lines[k] > 62)
        lines[k] = 62;
    if (held) begin
      lat_min = 5000;
      lat_max = 5000;
    end else begin
      gnt_order = ORDER_NEWEST;
      lat_min   = 1;
      lat_max   = 6;
    end
    for (int round = 0; round < 4; round++) begin
      foreach (lines[k]) begin
        flip = chance(40);
        if (mix_partial && flip) begin
          partial = chance(50);
          send(config_op(CFG_CTRL, {30'd0, partial, 1'b1}));
        end
        send(line_string(page, lines[k]));
      end
    end
    if (held) begin
      wait_requests_stop(4000);
      grant_newest_first();
    end
    wait_quiet(20000);
    check_strings_done(first, done_before, "strings stacked on six lines");
    send(config_op(CFG_CTRL, 32'h1));
    gnt_order = ORDER_OLDEST;
  endtask

  // Three copies of one line: the L2 grants the oldest alone, snoops the line and waits on that copy.
  // The others stay ungranted until its write-out ends the wait, and the next copy's read for
  // ownership then carries the other core's store made at that point.
  task automatic snoop_shared_line(input logic [27:0] page, input int bank);
    int first;
    int done_before;
    int copies[3];
    int n;
    int offset;
    int length;
    int start;
    bit waiting;
    line_t line;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    spend_write_credits(page);
    lat_min = 5000;
    lat_max = 5000;
    n    = bank_line(page + 1, bank, 2);
    line = {page + 28'd1, 6'(n)};
    offset = random_range(1, 20);
    length = random_range(5, 20);
    send(random_fill(page + 1, 64 * n + offset, length));
    offset = random_range(30, 50);
    length = random_range(1, 10);
    send(random_fill(page + 1, 64 * n + offset, length));
    send(random_string(page + 1, 64 * n, 64));
    wait_requests_stop(2000);
    for (int k = 0; k < 3; k++)
      copies[k] = strings[first + 1 + k].first_record;

    // The oldest copy granted, then snooped
    foreach (gnt_pool[i])
      if (gnt_pool[i].record == copies[0])
        gnt_pool[i].ready = cycle + 1;
    start = cycle;
    while (records[copies[0]].state != REC_GRANTED && cycle - start < 400)
      wait_cycles(1);
    if (records[copies[0]].state != REC_GRANTED)
      fail($sformatf("not exercised: the oldest copy of line %h granted", line));
    other_store[line] = random_line();
    snoop_plan.push_back('{cycle: cycle + 2, addr: {line, 6'(random_range(0, 63))}});
    wait_cycles(2 + SNOOP_LATENCY + 2);
    waiting = 1'b0;
    foreach (waits[i])
      if (waits[i].line == line && waits[i].record == copies[0])
        waiting = 1'b1;
    if (!waiting)
      fail($sformatf("not exercised: L2 waiting on the oldest copy of line %h", line));

    // Every grant ready, but none for the younger copies while the L2 waits
    lat_min = 1;
    lat_max = 4;
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + 1;
    wait_cycles(40);
    for (int k = 1; k < 3; k++)
      if (records[copies[k]].state == REC_GRANTED || records[copies[k]].state == REC_WRITTEN)
        fail($sformatf("bench L2: copy of string %0d of line %h granted while the L2 waits on string %0d",
                       records[copies[k]].string_index, line, records[copies[0]].string_index));

    // Write-out credits back: the oldest copy leaves and ends the wait, then the others follow
    wr_credit_hold = 1'b0;
    wait_quiet(20000);
    for (int k = 1; k < 3; k++)
      if (records[copies[k]].gnt_cycle <= records[copies[k - 1]].wr_cycle)
        fail($sformatf("line %h: copy of string %0d granted at %0d, the older copy written out at %0d", line,
                       records[copies[k]].string_index, records[copies[k]].gnt_cycle, records[copies[k - 1]].wr_cycle));
    check_strings_done(first, done_before, "snoop of a line with three copies");
  endtask

  // An older copy waits for a grant buffer while CTRL.PARTIAL makes the younger copy ownership only.
  // The younger copy's request must still follow the older one's.
  task automatic copy_behind_buffer(input logic [27:0] page, input int bank);
    int first;
    int done_before;
    int older;
    int n;
    int offset;
    int length;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;

    // An ungranted string ahead, so that no later string is open
    send(random_fill(page, 64 * bank_line(page, (bank + 4) % BANKS, 0), 64));

    // Ragged lines of strings that are not open hold every buffer that they may
    for (int k = 1; k < RFO_BUFFERS; k++) begin
      offset = random_range(1, 30);
      length = random_range(5, 30);
      send(random_fill(page, 64 * bank_line(page, bank, k) + offset, length));
    end

    // The older copy reads for ownership, the younger one is partial
    n      = bank_line(page, bank, RFO_BUFFERS);
    offset = random_range(1, 20);
    length = random_range(5, 20);
    send(random_fill(page, 64 * n + offset, length));
    send(config_op(CFG_CTRL, 32'h3));
    offset = random_range(40, 50);
    length = random_range(1, 10);
    send(random_fill(page, 64 * n + offset, length));
    wait_requests_stop(2000);
    older = strings[first + RFO_BUFFERS].first_record;
    if (records[older].state != REC_PENDING)
      fail($sformatf("not exercised: the older copy of line %h waiting for a grant buffer", records[older].line));
    grant_newest_first();
    wait_quiet(20000);
    check_strings_done(first, done_before, "older copy behind the grant buffers");
    send(config_op(CFG_CTRL, 32'h1));
    gnt_order = ORDER_OLDEST;
  endtask

  // The round-robin pointer of a bank stands between the older copy's entry and the younger copy's,
  // with both waiting for request credits
  task automatic copy_past_pointer(input logic [27:0] page, input int bank);
    int first;
    int done_before;
    int older;
    int younger;
    int offset;
    int length;
    int start;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    req_credit_hold = 1'b1;

    // Entries 0 to 4 taken in order leave the pointer at 5, and other banks spend the credits
    for (int k = 0; k < 5; k++)
      send(random_fill(page, 64 * bank_line(page, bank, k), 64));
    for (int k = 0; k < REQ_CREDITS - 5; k++)
      send(random_fill(page + 1, 64 * bank_line(page + 1, (bank + 1 + k % 7) % BANKS, k / 7), 64));
    wait_requests_stop(2000);
    if (req_out != REQ_CREDITS)
      fail($sformatf("not exercised: %0d of %0d request credits spent", req_out, REQ_CREDITS));

    // Entries 0 to 2 freed
    for (int k = 0; k < 3; k++)
      foreach (gnt_pool[i])
        if (gnt_pool[i].record == strings[first + k].first_record)
          gnt_pool[i].ready = cycle + 1;
    start = cycle;
    while (records[strings[first + 2].first_record].state != REC_WRITTEN && cycle - start < 400)
      wait_cycles(1);
    wait_cycles(20);

    // The older copy and two other lines refill entries 0 to 2, and the younger copy lands in 5
    send(random_fill(page + 2, 64 * bank_line(page + 2, bank, 0), 64));
    send(random_fill(page + 2, 64 * bank_line(page + 2, bank, 1), 64));
    send(random_fill(page + 2, 64 * bank_line(page + 2, bank, 2), 64));
    offset = random_range(1, 40);
    length = random_range(1, 20);
    send(random_fill(page + 2, 64 * bank_line(page + 2, bank, 0) + offset, length));
    wait_cycles(100);
    req_credit_hold = 1'b0;
    wait_requests_stop(2000);
    grant_newest_first();
    wait_quiet(20000);
    check_strings_done(first, done_before, "round-robin pointer between two copies");
    older   = strings[first + REQ_CREDITS].first_record;
    younger = strings[first + REQ_CREDITS + 3].first_record;
    if (!(records[older].tag[4:0] < 5 && records[younger].tag[4:0] >= 5))
      fail($sformatf("not exercised: copies of line %h in entries %0d and %0d about the pointer at 5",
                     records[older].line, records[older].tag[4:0], records[younger].tag[4:0]));
    gnt_order = ORDER_OLDEST;
  endtask

  task automatic test_deferred();
    logic [27:0] page;
    page = 28'h00c0000;
    configure(1'b1, 1'b0, 1);
    stacked_lines(page, 1'b1, 1'b0);
    page++;
    stacked_lines(page, 1'b1, 1'b1);
    page++;
    stacked_lines(page, 1'b0, 1'b1);
    page++;
    for (int bank = 0; bank < BANKS; bank += 3) begin
      snoop_shared_line(page, bank);
      page += 2;
    end
    for (int bank = 1; bank < BANKS; bank += 3) begin
      copy_behind_buffer(page, bank);
      page++;
      copy_past_pointer(page, bank);
      page += 3;
    end
    configure(1'b1, 1'b0, 128);
    require(shared_waits != 0, "a snoop wait on a line with a younger copy in flight");
    require(hits_by_label[LABEL_SHARED] != 0, "snoop hit on a line with two entries");
  endtask

  // ==========================================================================
  // entries: held copies in every entry, three copies of a line, offers past the pointer
  // ==========================================================================

  // A string inside line n of the page, in its first or second half
  function automatic op_t ragged_fill(input logic [27:0] page, input int n, input bit second);
    int offset;
    int length;
    offset = second ? random_range(32, 48) : random_range(1, 16);
    length = random_range(1, 14);
    return random_fill(page, 64 * n + offset, length);
  endfunction

  // Whole lines of the page from line `from` to line `to` of one bank, with the lines between
  function automatic op_t bank_lines(input logic [27:0] page, input int bank, input int from, input int to);
    int start;
    start = 64 * bank_line(page, bank, from);
    return random_fill(page, start, 64 * bank_line(page, bank, to) + BYTES - start);
  endfunction

  // An ungranted line of another bank keeps every later string from being open, and two ragged
  // lines take grant buffers that such strings may hold. Later ragged lines of the bank take the
  // rest and then wait for a buffer, and the copies after them, which need none, must wait too.
  task automatic held_start(input logic [27:0] page, input int bank);
    lat_min = 5000;
    lat_max = 5000;
    send(random_fill(page, 64 * bank_line(page, (bank + 4) % BANKS, 0), BYTES));
    send(ragged_fill(page, bank_line(page, bank, 0), 1'b0));
    send(ragged_fill(page, bank_line(page, bank, 1), 1'b0));
  endtask

  // Every line in its bank's entries before any grant, then every grant at once
  task automatic held_release(input int first, input int done_before, input string what);
    while (program_q.size() != 0 || presenting)
      wait_cycles(1);
    wait_cycles(80);
    grant_newest_first();
    wait_quiet(4000);
    check_strings_done(first, done_before, what);
    gnt_order = ORDER_OLDEST;
  endtask

  // Pairs of one line in the empty bank: the older copy in entry 2k + 2 + shift, the younger in the next
  task automatic held_pairs(input logic [27:0] page, input int bank, input int shift);
    int first;
    int done_before;
    int younger[$];
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    held_start(page, bank);
    if (shift != 0)
      send(random_fill(page, 64 * bank_line(page, bank, 2), BYTES));
    for (int k = 0; k < (STRING_SLOTS - 4) / 2; k++) begin
      logic [27:0] line_page;
      int n;
      line_page = page + 28'(1 + k / 8);
      n         = bank_line(line_page, bank, k % 8);
      send(ragged_fill(line_page, n, 1'b0));
      send(ragged_fill(line_page, n, 1'b1));
      younger.push_back(first + 4 + shift + 2 * k);
    end
    held_release(first, done_before, "younger copies held behind ragged lines");
    foreach (younger[i])
      if (records[strings[younger[i]].first_record].copy)
        held_entries[bank][records[strings[younger[i]].first_record].tag[4:0]] = 1'b1;
  endtask

  // Three copies of each of eight lines, the second four entries after the first, so that the
  // third copy finds the second as the youngest. The oldest copies take entries 4 to 7 and 20 to 23.
  task automatic held_triples(input logic [27:0] page, input int bank);
    int first;
    int done_before;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    held_start(page, bank);
    for (int group = 0; group < 2; group++) begin
      int base;
      base = 4 * group;
      if (group == 0)
        send(bank_lines(page, bank, 2, 3));
      else
        send(bank_lines(page, bank, 4, 7));
      for (int k = 0; k < 4; k++)
        send(ragged_fill(page + 1, bank_line(page + 1, bank, base + k), 1'b0));
      for (int k = 0; k < 4; k++)
        send(ragged_fill(page + 1, bank_line(page + 1, bank, base + k), 1'b1));
      for (int k = 0; k < 4; k++)
        send(random_fill(page + 1, 64 * bank_line(page + 1, bank, base + k), BYTES));
    end
    held_release(first, done_before, "three copies of a line four entries apart");
    for (int group = 0; group < 2; group++)
      for (int k = 0; k < 4; k++) begin
        int r;
        r = strings[first + 4 + 13 * group + k].first_record;
        if (records[r].tag[4:0] == 5'(4 + 16 * group + k)
            && records[strings[first + 8 + 13 * group + k].first_record].tag[4:0] == 5'(8 + 16 * group + k))
          spaced_entries[bank][4 + 16 * group + k] = 1'b1;
      end
  endtask

  // Entries 0 to 24 owned, the read-for-ownership pointer past entry 25, then entry 16 written out
  // and refilled with a read for ownership, the only one waiting in the bank
  task automatic rfo_below_pointer(input logic [27:0] page, input int bank);
    int first;
    int start;
    int last;
    int freed;
    int refill;
    lat_min = 1;
    lat_max = 4;
    wr_credit_hold = 1'b1;
    send(random_fill(page, 0, WR_CREDITS * BYTES));
    start = cycle;
    while (wr_out < WR_CREDITS && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(20);

    first = strings.size();
    for (int p = 1; p <= 3; p++)
      send(bank_lines(page + 28'(p), bank, 0, 7));
    send(random_fill(page + 4, 64 * bank_line(page + 4, bank, 0), BYTES));
    send(ragged_fill(page + 4, bank_line(page + 4, bank, 1), 1'b0));
    wait_requests_stop(2000);
    wait_cycles(10);
    last  = strings[first + 4].first_record;
    freed = -1;
    foreach (records[r])
      if (r >= strings[first].first_record && int'(bank_of(records[r].line)) == bank
          && records[r].state == REC_GRANTED && records[r].tag[4:0] == 5'd16)
        freed = r;
    if (freed < 0 || !records[last].rfo || records[last].tag[4:0] != 5'd25 || outstanding_by_bank[bank] != 26) begin
      fail($sformatf("not exercised: bank %0d with entries 0 to 24 owned and a read for ownership in entry 25", bank));
    end else begin
      snoop_plan.push_back('{cycle: cycle + 2, addr: {records[freed].line, 6'(random_range(0, 63))}});
      wait_cycles(6);
      wr_credit_hold = 1'b0;
      wait_cycles(1);
      wr_credit_hold = 1'b1;
      start = cycle;
      while (records[freed].state != REC_WRITTEN && cycle - start < 60)
        wait_cycles(1);
      wait_cycles(10);
      send(ragged_fill(page + 4, bank_line(page + 4, bank, 2), 1'b0));
      while (program_q.size() != 0 || presenting)
        wait_cycles(1);
      refill = strings[strings.size() - 1].first_record;
      start  = cycle;
      while (records[refill].state == REC_PENDING && cycle - start < 100)
        wait_cycles(1);
      if (records[refill].state == REC_PENDING)
        fail($sformatf("bank %0d: read for ownership of line %h not requested, the only one waiting in its bank",
                       bank, records[refill].line));
      else if (records[refill].tag[4:0] != 5'd16)
        fail($sformatf("not exercised: line %h in entry %0d of bank %0d, expected entry 16", records[refill].line,
                       records[refill].tag[4:0], bank));
    end
    wr_credit_hold = 1'b0;
    wait_quiet(4000);
  endtask

  task automatic test_entries();
    logic [27:0] page;
    page = 28'h00d0000;
    configure(1'b1, 1'b0, 1);
    wait_quiet(2000);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int shift = 0; shift < 2; shift++) begin
        held_pairs(page, bank, shift);
        page += 3;
      end
      held_triples(page, bank);
      page += 2;
      rfo_below_pointer(page, bank);
      page += 5;
    end
    configure(1'b1, 1'b0, 128);
    for (int bank = 0; bank < BANKS; bank++) begin
      require(held_entries[bank][LINES_PER_BANK-2:3] == '1,
              $sformatf("a younger copy held in every entry from 3 to %0d of bank %0d", LINES_PER_BANK - 2, bank));
      require(spaced_entries[bank][7:4] == '1 && spaced_entries[bank][23:20] == '1,
              $sformatf("three copies of a line from entries 4 to 7 and 20 to 23 of bank %0d", bank));
    end
  endtask

  // ==========================================================================
  // boundary: combined boundary lines and the copies that remain
  // ==========================================================================

  // Last byte of a string, as a byte address inside its page
  function automatic int string_end(input op_t op);
    return op.offset + op.length - 1;
  endfunction

  // A string that begins `shift` bytes after the end of `earlier` (a negative shift overlaps it)
  function automatic op_t next_string(input op_t earlier, input int shift, input int length, input bit copy);
    int offset;
    offset = string_end(earlier) + 1 + shift;
    if (copy)
      return random_copy(earlier.page, offset, length);
    return random_fill(earlier.page, offset, length);
  endfunction

  // A copy whose lines each read one source beat
  function automatic op_t aligned_copy(input logic [27:0] page, input int offset, input int length);
    int key;
    key = int'(random32() & 32'h7fffffff);
    return copy_op(page, offset, length, offset % BYTES, key);
  endfunction

  // A string at `offset` that ends before the last byte of a line
  function automatic op_t ragged_end(input logic [27:0] page, input int offset, input int length, input bit copy);
    if ((offset + length) % BYTES == 0)
      length++;
    if (copy)
      return aligned_copy(page, offset, length);
    return random_fill(page, offset, length);
  endfunction

  // Overlap of up to `most` bytes that keeps the next string's first byte in the shared line
  function automatic int overlap(input op_t earlier, input int most);
    int room;
    room = string_end(earlier) % BYTES;
    return -random_range(0, room < most ? room : most);
  endfunction

  task automatic wait_line_requested(input int string_index, input int limit);
    int start;
    int last;
    start = cycle;
    while (strings.size() <= string_index && cycle - start < limit)
      wait_cycles(1);
    if (strings.size() <= string_index) begin
      fail($sformatf("not exercised: string %0d taken", string_index));
      return;
    end
    last = strings[string_index].first_record + strings[string_index].records - 1;
    while (records[last].state == REC_PENDING && cycle - start < limit)
      wait_cycles(1);
    if (records[last].state == REC_PENDING)
      fail($sformatf("not exercised: last line %h of string %0d requested", records[last].line, string_index));
  endtask

  task automatic test_boundary();
    logic [27:0] page;
    int seen[16];
    op_t op;
    op_t next;
    lat_min = 20;
    lat_max = 60;
    configure(1'b1, 1'b0, 1);
    page = 28'h00e0000;

    // Back-to-back fills that each arrive long before the shared line is cut
    seen[0] = combined_kinds[0];
    seen[1] = must_pairs;
    seen[2] = combined_not_rfo;
    send_page(page, 37, 700, 1500, 1'b0);
    page++;
    wait_quiet(20000);
    require(combined_kinds[0] > seen[0], "a combined line of two fills");
    require(must_pairs > seen[1], "a shared line that the interface requires to be combined");
    require(combined_not_rfo > seen[2], "a combined line whose earlier string's line alone is read for ownership");

    // Copies back to back, then fills and copies in turn
    seen[0] = combined_kinds[3];
    seen[1] = combined_kinds[1];
    seen[2] = combined_kinds[2];
    op = aligned_copy(page, random_range(1, 63), random_range(200, 500));
    send(op);
    for (int i = 0; i < 5; i++) begin
      op = aligned_copy(page, string_end(op) + 1, random_range(200, 500));
      send(op);
    end
    page++;
    op = random_fill(page, random_range(1, 63), 200);
    send(op);
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0)
        op = random_fill(page, string_end(op) + 1, random_range(150, 300));
      else
        op = aligned_copy(page, string_end(op) + 1, random_range(150, 300));
      send(op);
    end
    page++;
    op = random_copy(page, 5, 300);
    send(op);
    for (int i = 0; i < 6; i++) begin
      op = random_copy(page, string_end(op) + 1, random_range(200, 400));
      send(op);
    end
    page++;
    wait_quiet(20000);
    require(combined_kinds[3] > seen[0], "a combined line of two copies");
    require(combined_kinds[1] > seen[1], "a combined line of a fill and then a copy");
    require(combined_kinds[2] > seen[2], "a combined line of a copy and then a fill");

    // Overlap, adjacency and a gap at the boundary
    seen[0] = combined_overlap;
    seen[1] = combined_adjacent;
    seen[2] = two_copies[PAIR_GAP];
    for (int i = 0; i < 12; i++) begin
      int shift;
      int room;
      op = ragged_end(page + 28'(i / 4), 64 * (16 * (i % 4)) + random_range(0, 63), random_range(130, 250), i % 3 == 1);
      room = string_end(op) % BYTES;
      case (i % 3)
        0:       shift = room == 0 ? 0 : -random_range(1, room < 20 ? room : 20);
        1:       shift = 0;
        default: shift = room >= 62 ? 0 : random_range(1, 62 - room);
      endcase
      send(op);
      send(next_string(op, shift, random_range(100, 200), i % 2 == 0));
    end
    page += 3;
    wait_quiet(20000);
    require(combined_overlap > seen[0], "a combined line of overlapping strings");
    require(combined_adjacent > seen[1], "a combined line of adjacent strings");
    require(two_copies[PAIR_GAP] > seen[2], "two copies of a line where the strings leave a gap");

    // The earlier string ends on byte 63 and the next one begins inside its last line. Both the
    // copy alone and the combined line are then requested ownership only with 64 byte enables.
    seen[0] = combined_last_byte;
    for (int i = 0; i < 4; i++) begin
      int start;
      int lines;
      int shift;
      int length;
      start  = random_range(1, 63);
      lines  = random_range(3, 5);
      shift  = random_range(1, 40);
      length = random_range(100, 200);
      if (i % 2 == 0)
        op = random_fill(page, 64 * (16 * i) + start, 64 * lines - start);
      else
        op = aligned_copy(page, 64 * (16 * i) + start, 64 * lines - start);
      send(op);
      send(next_string(op, -shift, length, 1'b0));
    end
    page++;
    wait_quiet(20000);
    require(combined_last_byte > seen[0], "a combined line whose earlier string ends on the line's last byte");

    // The later string ends in the shared line, and three strings in one line: a combined line
    // behind an older string's copy, and a later string's copy behind the combined line
    seen[0] = two_copies[PAIR_ENDS];
    seen[1] = combined_younger;
    seen[2] = copies_of_combined;
    for (int i = 0; i < 4; i++) begin
      int n;
      n = 16 * i + 3;
      send(random_fill(page, 64 * n + 40, 10));
      op = random_fill(page, 64 * n - 100, 120);
      send(op);
      send(next_string(op, 0, random_range(80, 200), i % 2 == 1));
      send(random_string(page, 64 * n + 5, 20));
      n = 16 * i + 11;
      send(random_string(page, 64 * n - 50, 60));
      send(random_string(page, 64 * n + 10, 20));
      send(random_string(page, 64 * n + random_range(5, 40), random_range(1, 20)));
    end
    page++;
    wait_quiet(20000);
    require(two_copies[PAIR_ENDS] > seen[0], "two copies of a line in which the later string ends");
    require(combined_younger > seen[1], "a combined line that is a younger copy of a third string's line");
    require(copies_of_combined > seen[2], "a younger copy of a combined line");

    // One-line strings inside a line, each followed by a string that begins beside or inside it,
    // behind a long string so that every pair waits in the queue while the splitter is busy. The
    // earlier string's last line is also its first, so the line goes as two copies.
    seen[0] = one_line_copies[0];
    seen[1] = one_line_copies[1];
    for (int partial = 0; partial < 2; partial++) begin
      configure(1'b1, 1'(partial), 1);
      send(random_fill(page + 1, 0, 64 * 20));
      for (int i = 0; i < 4; i++) begin
        op = random_fill(page, 64 * (8 * i) + random_range(1, 20), random_range(5, 30));
        send(op);
        send(next_string(op, overlap(op, 4), random_range(100, 300), i % 2 == 1));
      end
      page += 2;
    end
    configure(1'b1, 1'b0, 1);
    wait_quiet(20000);
    require(one_line_copies[0] > seen[0], "two copies of a line whose earlier string is one line long");
    require(one_line_copies[1] > seen[1], "two copies of a line whose earlier string is one line long, under CTRL.PARTIAL");

    // CTRL.PARTIAL on both strings, then a packet that changes it between them
    seen[0] = combined_partial;
    seen[1] = two_copies[PAIR_PARTIAL];
    configure(1'b1, 1'b1, 1);
    for (int i = 0; i < 4; i++) begin
      op = ragged_end(page, 64 * (8 * i) + random_range(1, 63), random_range(150, 300), i % 2 == 1);
      send(op);
      send(next_string(op, overlap(op, 3), random_range(100, 300), i < 2));
    end
    for (int i = 0; i < 4; i++) begin
      op = ragged_end(page, 64 * (8 * i + 32) + random_range(1, 63), random_range(150, 300), i % 2 == 1);
      send(config_op(CFG_CTRL, {30'd0, 1'(i % 2), 1'b1}));
      send(op);
      send(config_op(CFG_CTRL, {30'd0, 1'((i + 1) % 2), 1'b1}));
      send(next_string(op, overlap(op, 3), random_range(100, 300), i < 2));
    end
    configure(1'b1, 1'b0, 1);
    page++;
    wait_quiet(20000);
    require(combined_partial > seen[0], "a combined line under CTRL.PARTIAL");
    require(two_copies[PAIR_PARTIAL] > seen[1], "two copies of a line where CTRL.PARTIAL changes between the strings");

    // The next string falls back: short, faulted or not write-back, as a fill and as a copy,
    // and a copy after it takes the beats that follow the discarded ones
    foreach (seen[i])
      seen[i] = fallback_after_shared[i % 8];
    seen[8] = fallback_copy_after_shared;
    send(config_op(CFG_SHORT_LEN, 32'd128));
    for (int i = 0; i < 6; i++) begin
      op = ragged_end(page, 64 * (6 * i) + random_range(1, 63), random_range(200, 300), i % 2 == 0);
      next = next_string(op, overlap(op, 3), i < 2 ? 100 : 300, i % 2 == 1);
      if (i / 2 == 1)
        next.fault = 1'b1;
      if (i / 2 == 2)
        next.memtype = 3'd0;
      send(op);
      send(next);
      send(random_copy(page + 1, 64 * (6 * i) + random_range(1, 63), random_range(130, 300)));
    end
    send(config_op(CFG_SHORT_LEN, 32'd1));
    page += 2;
    wait_quiet(20000);
    require(fallback_after_shared[FB_SHORT] > seen[FB_SHORT], "a shared line whose next string is short");
    require(fallback_after_shared[FB_FAULT] > seen[FB_FAULT], "a shared line whose next string faulted");
    require(fallback_after_shared[FB_MEMTYPE] > seen[FB_MEMTYPE], "a shared line whose next string is not write-back");
    require(fallback_copy_after_shared >= seen[8] + 3, "a shared line whose next string is a copy that falls back");

    // Copies whose two lines read four source beats
    seen[0] = two_copies[PAIR_BEATS];
    for (int i = 0; i < 3; i++) begin
      int key;
      key = int'(random32() & 32'h7fffffff);
      op = copy_op(page, 64 * (10 * i), 64 * random_range(1, 4) + 40, 40, key);
      send(op);
      send(copy_op(page, string_end(op) + 1 - i, 200, 50, key + 1));
    end
    page++;
    wait_quiet(20000);
    require(two_copies[PAIR_BEATS] > seen[0], "two copies of a line whose two strings read four source beats");

    // A late next request, and a copy whose first beat comes late
    seen[0] = two_copies_late_request;
    seen[1] = two_copies_late_data;
    for (int i = 0; i < 3; i++) begin
      op = ragged_end(page, 64 * (10 * i) + random_range(1, 63), random_range(200, 400), 1'b0);
      send(op);
      wait_line_requested(strings.size(), 2000);
      send(next_string(op, overlap(op, 2), random_range(100, 300), i == 1));
      wait_quiet(20000);
    end
    for (int i = 0; i < 3; i++) begin
      op = ragged_end(page + 1, 64 * (10 * i) + random_range(1, 63), random_range(200, 400), i == 1);
      sd_stop_at = beats_pushed + beats_of(op);
      send(op);
      send(next_string(op, overlap(op, 2), random_range(100, 300), 1'b1));
      wait_line_requested(strings.size(), 2000);
      wait_cycles(10);
      sd_stop_at = -1;
      wait_quiet(20000);
    end
    page += 2;
    require(two_copies_late_request > seen[0], "two copies of a line whose next request came after the first copy's");
    require(two_copies_late_data > seen[1], "two copies of a line whose next string's store data came late");
    configure(1'b1, 1'b0, 128);
  endtask

  // ==========================================================================
  // boundary_order: combined lines, grants out of string order, snoops, full slots
  // ==========================================================================

  // The combined line of `first` and the string after it, once requested
  function automatic int combined_record(input int first);
    int earlier;
    earlier = strings[first].first_record + strings[first].records - 1;
    if (records[earlier].merged_into >= 0)
      return records[earlier].merged_into;
    return -1;
  endfunction

  // Every line granted but the first string's first line, which the combined line must then wait for
  task automatic combined_before_earlier(input logic [27:0] page, input bit copies);
    int first;
    int done_before;
    int held;
    int joined;
    int start;
    bit granting;
    op_t op;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    op = ragged_end(page, random_range(1, 63), 64 * random_range(10, 14) + random_range(1, 60), copies);
    send(op);
    send(next_string(op, overlap(op, 10), random_range(200, 400), copies));
    wait_requests_stop(2000);
    held = strings[first].first_record;
    foreach (gnt_pool[i])
      if (gnt_pool[i].record != held)
        gnt_pool[i].ready = cycle + random_range(1, 20);
    gnt_order = ORDER_NEWEST;
    start    = cycle;
    granting = 1'b1;
    while (granting && cycle - start < 600) begin
      wait_cycles(1);
      granting = 1'b0;
      foreach (gnt_pool[i])
        if (gnt_pool[i].record != held)
          granting = 1'b1;
    end
    wait_cycles(40);
    joined = combined_record(first);
    if (joined >= 0 && records[joined].state == REC_WRITTEN)
      fail($sformatf("combined line %h left l2_wr_ before line %h of string %0d was granted", records[joined].line,
                     records[held].line, first));
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + 1;
    wait_quiet(20000);
    check_strings_done(first, done_before, "combined line granted before an earlier line");
    gnt_order = ORDER_OLDEST;
  endtask

  // Every line granted but the combined line, which the later string's other lines must then wait for
  task automatic combined_granted_last(input logic [27:0] page, input bit copies);
    int first;
    int done_before;
    int joined;
    int start;
    int offset;
    int length;
    int shift;
    bit granting;
    op_t op;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    offset = random_range(1, 63);
    length = 64 * random_range(10, 12);
    length += random_range(1, 60);
    op = ragged_end(page, offset, length, copies);
    send(op);
    shift  = overlap(op, 10);
    length = 64 * random_range(4, 8);
    send(next_string(op, shift, length, 1'b0));
    wait_requests_stop(2000);
    joined = combined_record(first);
    if (joined < 0)
      fail("not exercised: a combined line to hold");
    foreach (gnt_pool[i])
      if (gnt_pool[i].record != joined)
        gnt_pool[i].ready = cycle + random_range(1, 20);
    start    = cycle;
    granting = 1'b1;
    while (granting && cycle - start < 600) begin
      wait_cycles(1);
      granting = 1'b0;
      foreach (gnt_pool[i])
        if (gnt_pool[i].record != joined)
          granting = 1'b1;
    end
    wait_cycles(40);
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + 1;
    wait_quiet(20000);
    check_strings_done(first, done_before, "combined line granted last");
    lat_min = 20;
    lat_max = 60;
  endtask

  // Snoops of a combined line while it waits for its grant, then once it is granted and held for
  // the first string's other lines. The second snoop carries another core's store.
  task automatic snoop_combined(input logic [27:0] page);
    int first;
    int done_before;
    int joined;
    int start;
    op_t op;
    line_t line;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    op = ragged_end(page, random_range(1, 63), 64 * random_range(6, 9) + random_range(1, 60), 1'b0);
    send(op);
    send(next_string(op, overlap(op, 5), random_range(200, 400), 1'b1));
    wait_requests_stop(2000);
    joined = combined_record(first);
    if (joined < 0) begin
      fail("not exercised: a combined line to snoop");
    end else begin
      line = records[joined].line;
      snoop_plan.push_back('{cycle: cycle + 2, addr: {line, 6'(random_range(0, 63))}});
      wait_cycles(2 + SNOOP_LATENCY + 2);
      foreach (gnt_pool[i])
        if (gnt_pool[i].record == joined)
          gnt_pool[i].ready = cycle + 1;
      start = cycle;
      while (records[joined].state != REC_GRANTED && cycle - start < 100)
        wait_cycles(1);
      wait_cycles(2);
      other_store[line] = random_line();
      snoop_plan.push_back('{cycle: cycle + 2, addr: {line, 6'(random_range(0, 63))}});
      wait_cycles(2 + SNOOP_LATENCY + 20);
      if (records[joined].state == REC_WRITTEN)
        fail($sformatf("combined line %h left l2_wr_ before the first string's other lines were granted", line));
    end
    lat_min = 5;
    lat_max = 30;
    foreach (gnt_pool[i])
      gnt_pool[i].ready = cycle + random_range(1, 30);
    wait_quiet(20000);
    check_strings_done(first, done_before, "snoops of a combined line");
  endtask

  // Unanswered strings with a slot: some line requested, or the slot seen
  function automatic int live_strings();
    int count;
    count = 0;
    for (int s = next_answer; s < strings.size(); s++) begin
      bit started;
      started = strings[s].slot >= 0;
      for (int j = 0; j < strings[s].records; j++)
        if (records[strings[s].first_record + j].state != REC_PENDING)
          started = 1'b1;
      if (started)
        count++;
    end
    return count;
  endfunction

  // Short strings back to back, more than there are slots, with every grant held
  task automatic full_slots_shared(input logic [27:0] page);
    int first;
    int done_before;
    int offset;
    int length;
    bit combined;
    first       = strings.size();
    done_before = status_seen[RSP_DONE];
    lat_min = 5000;
    lat_max = 5000;
    offset = random_range(1, 63);
    for (int i = 0; i < STRING_SLOTS + 8; i++) begin
      length = random_range(40, 150);
      if (offset + length > 4096) begin
        page++;
        offset = random_range(1, 63);
      end
      send(random_string(page, offset, length));
      offset += length;
    end
    wait_requests_stop(4000);
    combined = 1'b0;
    foreach (records[r])
      if (r >= strings[first].first_record && records[r].merged_from >= 0)
        combined = 1'b1;
    if (live_strings() == STRING_SLOTS && combined)
      slots_full_combined++;
    grant_newest_first();
    wait_quiet(20000);
    check_strings_done(first, done_before, "short strings in every slot");
    gnt_order = ORDER_OLDEST;
  endtask

  task automatic test_boundary_order();
    logic [27:0] page;
    int seen[4];
    page = 28'h00e1000;
    configure(1'b1, 1'b0, 1);
    seen[0] = combined_held;
    for (int i = 0; i < 4; i++) begin
      combined_before_earlier(page, i % 2 == 1);
      page++;
    end
    require(combined_held > seen[0], "a combined line granted before an earlier line of the first string");

    seen[0] = later_granted_first;
    for (int i = 0; i < 2; i++) begin
      combined_granted_last(page, i == 1);
      page++;
    end
    require(later_granted_first > seen[0], "a later string's line granted before its combined line");

    seen[0] = combined_snoop_requested;
    seen[1] = combined_snoop_granted;
    for (int i = 0; i < 2; i++) begin
      snoop_combined(page);
      page++;
    end
    require(combined_snoop_requested > seen[0], "a snoop hit on a combined line before its grant");
    require(combined_snoop_granted > seen[1], "a snoop hit on a combined line after its grant");

    seen[0] = slots_full_combined;
    for (int i = 0; i < 2; i++) begin
      full_slots_shared(page);
      page += 2;
    end
    require(slots_full_combined > seen[0], "every string slot live with a combined line in flight");
    configure(1'b1, 1'b0, 128);
  endtask

  // ==========================================================================
  // boundary_random: strings that mostly share their boundary lines, from the seed
  // ==========================================================================

  task automatic test_boundary_random();
    logic [27:0] page;
    int offset;
    int length;
    int shift;
    int room;
    op_t op;
    page             = 28'h00e4000 + 28'(random_range(0, 255) * 4);
    lat_min          = random_range(0, 60);
    lat_max          = lat_min + random_range(0, 200);
    gnt_order        = random_range(0, 3);
    snoop_rate       = random_range(0, 30);
    race_grant_snoop = random_range(0, 10);
    req_credit_delay = random_range(0, 4);
    wr_credit_delay  = random_range(0, 4);
    sd_rate          = random_range(50, 100);
    configure(1'b1, 1'b0, 1);
    offset = random_range(0, 63);
    for (int i = 0; i < 60; i++) begin
      if (chance(8))
        send(config_op(CFG_CTRL, {30'd0, 1'(random_range(0, 1)), 1'b1}));
      if (chance(5))
        send(config_op(CFG_SHORT_LEN, 32'(random_range(0, 150))));
      if (chance(30))
        length = random_range(1, 130);
      else
        length = random_range(130, 1200);
      if (offset + length > 4096) begin
        page++;
        offset = random_range(0, 63);
        length = random_range(1, 1200);
      end
      op = random_string(page, offset, length);
      if (chance(4))
        op.fault = 1'b1;
      if (chance(3))
        op.memtype = 3'd0;
      send(op);
      if (chance(3))
        interrupt_at(random_range(0, 30));

      // Mostly overlapping or adjacent, sometimes a gap or a fresh line
      room = string_end(op) % BYTES;
      shift = random_range(0, 99);
      if (shift < 50)
        shift = -random_range(0, room < 24 ? room : 24);
      else if (shift < 75)
        shift = 0;
      else if (shift < 90)
        shift = room >= 62 ? 0 : random_range(1, 62 - room);
      else
        shift = random_range(64, 200);
      offset = string_end(op) + 1 + shift;
    end
    send(config_op(CFG_CTRL, 32'h1));
    send(config_op(CFG_SHORT_LEN, 32'd128));
    wait_quiet(40000);
  endtask

  // ==========================================================================
  // boundary_interrupt: an interrupt around a combined line
  // ==========================================================================

  task automatic test_boundary_interrupt();
    logic [27:0] page;
    int seen[2];
    op_t op;
    page = 28'h00e2000;
    lat_min = 5;
    lat_max = 20;
    configure(1'b1, 1'b0, 1);
    seen[0] = stopped_before_shared;
    seen[1] = combined_stopped_later;
    for (int delay = 0; delay < 24; delay++) begin
      op = ragged_end(page, random_range(1, 63), 64 * 9 + random_range(1, 60), delay % 3 == 2);
      intr_after_accept = delay;
      send(op);
      send(next_string(op, overlap(op, 8), random_range(300, 600), delay % 2 == 1));
      wait_quiet(20000);
      page++;
    end
    intr_after_accept = -1;
    require(stopped_before_shared > seen[0], "a string stopped before the line it shares with the next");
    require(combined_stopped_later > seen[1], "the later string stopped after its combined line was sent");
    configure(1'b1, 1'b0, 128);
  endtask

  // ==========================================================================
  // boundary_reset: a reset with combined lines in flight
  // ==========================================================================

  task automatic test_boundary_reset();
    logic [27:0] page;
    int seen;
    op_t op;
    int first[4];
    page = 28'h00e3000;
    seen = combined_in_reset;
    first[0] = first_cycle_req;
    first[1] = first_cycle_sd;
    first[2] = first_cycle_snoop;
    first[3] = first_cycle_intr;
    for (int round = 0; round < 2; round++) begin
      lat_min = 5000;
      lat_max = 5000;
      configure(1'b1, 1'b0, 1);
      for (int i = 0; i < 3; i++) begin
        op = ragged_end(page, 64 * (16 * i) + random_range(1, 63), 64 * random_range(10, 12) + random_range(1, 60), i == 1);
        send(op);
        send(next_string(op, overlap(op, 6), random_range(200, 300), i == 2));
      end
      page++;
      wait_requests_stop(2000);
      if (round == 1) begin
        foreach (gnt_pool[i])
          gnt_pool[i].ready = cycle + random_range(1, 10);
        wait_cycles(12);
      end

      // Reset, then a packet, its beat and a snoop in the first cycle, or the interrupt
      reset_request = 1'b1;
      wait_cycles(8);
      lat_min = 0;
      lat_max = 2;
      req_credit_delay = 0;
      wr_credit_delay  = 0;
      if (round == 0) begin
        op = aligned_copy(page, 64 + random_range(1, 63), 300);
        release_reset_with(op);
        send(next_string(op, overlap(op, 4), 300, 1'b0));
      end else begin
        intr_at_cycle = cycle + 1;
        first_snoop_armed = 1'b1;
        reset_request = 1'b0;
        wait_cycles(40);
        send(random_fill(page, 64 * 20 + 3, 700));
      end
      wait_quiet(20000);
      page++;
      set_defaults();
    end
    require(combined_in_reset > seen, "a reset with a combined line in flight");
    require(first_cycle_req > first[0] && first_cycle_sd > first[1], "a packet and a beat in the first cycle after reset");
    require(first_cycle_snoop > first[2], "a snoop in the first cycle of the link");
    require(first_cycle_intr > first[3], "an interrupt in the first cycle after reset");
    configure(1'b1, 1'b0, 128);
  endtask

  // A run may name several tests, separated by commas, one after the other
  task automatic run_test(input string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        if (start != 0) begin
          wait_quiet(20000);
          set_defaults();
        end
        run_one_test(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic run_one_test(input string name);
    case (name)
      "workload":  test_workload();
      "fill":      test_fill();
      "copy":      test_copy();
      "fallback":  test_fallback();
      "snoop":     test_snoop();
      "credits":   test_credits();
      "shared":    test_shared();
      "interrupt": test_interrupt();
      "reset":     test_reset();
      "random":    test_random();
      "order":     test_order();
      "deferred":  test_deferred();
      "entries":   test_entries();
      "boundary":  test_boundary();
      "boundary_order":     test_boundary_order();
      "boundary_interrupt": test_boundary_interrupt();
      "boundary_reset":     test_boundary_reset();
      "boundary_random":    test_boundary_random();
      "spread":             test_spread("spread", 5 * LINES_PER_BANK);
      "spread_wide":        test_spread("spread_wide", 1);
      "turns":              test_turns();
      "stream_gap":         test_stream("stream_gap", 0, 13 * BYTES, 1'b0);
      "stream_partial":     test_stream("stream_partial", 17, 12 * BYTES, 1'b1);
      "stream_ragged":      test_stream("stream_ragged", 17, 12 * BYTES, 1'b0);
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask
