-- =============================================================================
-- fse_pipeline.m : bank entry-state pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  ENTRY_COUNT : 2;
  LINE_COUNT  : 2;
  LINE_LIMIT  : 3;
  RFO_BUFFERS : 1;
  REQ_CREDITS : 2;
  WR_CREDITS  : 1;
  GNT_CREDITS : 2;

  -- cycles from a decision to the next one of its kind for the bank
  LOCKOUT     : 3;

  -- snoops in a run, 0 for any number
  SNOOP_LIMIT : 0;

  -- number of the combined line among the lines sent, 0 for none
  COMBINED_AT : 0;

-- =============================================================================
-- Types
-- =============================================================================

type
  Entry       : 0..ENTRY_COUNT-1;
  Line        : 0..LINE_COUNT-1;
  Count       : 0..LINE_LIMIT;
  Buffer      : 0..RFO_BUFFERS-1;
  StringIndex : 1..LINE_LIMIT;
  Sequence    : 0..LINE_LIMIT;

  StringFlags : array [StringIndex] of boolean;

  EntryState : enum { FREE, HELD, WAITING, REQUESTED, OWNED, DRAINING };

  -- A combined line has the slot of its earlier string and also holds the
  -- bytes of the string after it, whose open bit it keeps.
  EntryRecord : record
    state     : EntryState;
    line      : Line;
    rfo       : boolean;
    string    : StringIndex;
    combined  : boolean;
    open      : boolean;
    older     : Entry;
    ahead     : 0..ENTRY_COUNT-1;
    mark      : boolean;
    words     : 0..2;
    buffer    : Buffer;
  end;

  -- a line on the intake bus or at the splitter head
  LineRecord : record
    valid    : boolean;
    line     : Line;
    rfo      : boolean;
    string   : StringIndex;
    combined : boolean;
    tail     : boolean;
  end;

  -- a request or a beat, by entry
  EntryBus : record
    valid : boolean;
    entry : Entry;
  end;

  KindBus : record
    valid : boolean;
    rfo   : boolean;
  end;

  RequestBus : record
    valid : boolean;
    entry : Entry;
    line  : Line;
  end;

  BeatBus : record
    valid    : boolean;
    entry    : Entry;
    line     : Line;
    rfo      : boolean;
    string   : StringIndex;
    combined : boolean;
  end;

  SnoopRecord : record
    stage          : 0..4;
    line           : Line;
    hit            : boolean;
    must_hit       : boolean;
    must_miss      : boolean;
    granted_before : boolean;
    writeout_since : boolean;
  end;

  Machine : record
    -- splitter
    head          : LineRecord;
    arrived       : Count;
    sent          : array [Line] of boolean;
    cutting       : StringIndex;
    string_lines  : array [Line] of boolean;

    -- checkpoint, by string
    started       : Sequence;
    answered      : Sequence;
    cut           : StringFlags;
    not_left      : array [StringIndex] of Count;
    not_granted   : array [StringIndex] of Count;
    open_out      : StringFlags;

    -- tracker
    free_count    : 0..ENTRY_COUNT;
    buffer_count  : 0..RFO_BUFFERS;
    req_credits   : 0..REQ_CREDITS;
    wr_credits    : 0..WR_CREDITS;
    req_lockout   : 0..LOCKOUT;
    slot_lockout  : 0..LOCKOUT;
    decided_last  : boolean;
    pend_own_seen : boolean;
    pend_rfo_seen : boolean;
    slot_seen     : boolean;
    release_sent  : EntryBus;
    gnt_route     : EntryBus;
    wr_credit_in  : boolean;
    req_credit_in : boolean;

    -- bank inputs
    in_bus        : LineRecord;
    open_in       : StringFlags;
    rq_grant      : KindBus;
    gnt_bus       : EntryBus;
    slot_grant    : boolean;
    rel_bus       : EntryBus;

    -- bank
    entries       : array [Entry] of EntryRecord;
    new_copy      : boolean;
    new_held      : boolean;
    new_older     : Entry;
    buffer_owner  : array [Buffer] of Entry;
    buffer_filled : array [Buffer] of boolean;
    buffer_early  : array [Buffer] of boolean;
    second_word   : EntryBus;
    drain_read    : EntryBus;
    drain_merge   : EntryBus;

    -- bank outputs
    pend_own      : boolean;
    pend_rfo      : boolean;
    slot_req      : boolean;
    rq_chain      : RequestBus;
    wo_chain      : BeatBus;

    -- east edge ports
    l2_req_port   : RequestBus;
    l2_gnt_port   : EntryBus;
    l2_wr_port    : BeatBus;

    -- L2, requests of each line in the order taken
    l2_queue      : array [Line] of array [0..ENTRY_COUNT-1] of Entry;
    l2_count      : array [Line] of 0..ENTRY_COUNT;
    l2_granted    : array [Line] of boolean;
    in_flight     : array [Line] of 0..ENTRY_COUNT;
    gnt_credits   : 0..GNT_CREDITS;
    gnt_credit_in : boolean;
    waiting_on    : Line;
    snoop         : SnoopRecord;
    snoops        : 0..SNOOP_LIMIT;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  s : Machine;

-- =============================================================================
-- Functions
-- =============================================================================

procedure clear_entry(var entry : EntryRecord);
begin
  entry.state := FREE;
  undefine entry.line;
  undefine entry.rfo;
  undefine entry.string;
  undefine entry.combined;
  undefine entry.open;
  undefine entry.older;
  undefine entry.ahead;
  undefine entry.mark;
  undefine entry.words;
  undefine entry.buffer;
end;

procedure clear_line(var bus : LineRecord);
begin
  bus.valid := false;
  undefine bus.line;
  undefine bus.rfo;
  undefine bus.string;
  undefine bus.combined;
  undefine bus.tail;
end;

procedure clear_entry_bus(var bus : EntryBus);
begin
  bus.valid := false;
  undefine bus.entry;
end;

procedure clear_request_bus(var bus : RequestBus);
begin
  bus.valid := false;
  undefine bus.entry;
  undefine bus.line;
end;

procedure clear_beat(var bus : BeatBus);
begin
  bus.valid := false;
  undefine bus.entry;
  undefine bus.line;
  undefine bus.rfo;
  undefine bus.string;
  undefine bus.combined;
end;

procedure clear_snoop(var snoop : SnoopRecord);
begin
  snoop.stage := 0;
  undefine snoop.line;
  undefine snoop.hit;
  undefine snoop.must_hit;
  undefine snoop.must_miss;
  undefine snoop.granted_before;
  undefine snoop.writeout_since;
end;

-- =============================================================================
-- Strings
-- =============================================================================

-- latest string whose bytes the line holds
function newest_string(string : StringIndex; combined : boolean) : StringIndex;
begin
  if combined then
    return string + 1;
  end;
  return string;
end;

function holds_bytes_of(var entry : EntryRecord; string : StringIndex) : boolean;
begin
  return entry.state != FREE
       & (entry.string = string | entry.combined & entry.string + 1 = string);
end;

-- strings that the line would start at the head
function strings_started(var m : Machine; line : Line) : 0..2;
begin
  return (m.string_lines[line] ? 1 : 0) + (m.arrived + 1 = COMBINED_AT ? 1 : 0);
end;

-- occupied, and every older occupied string cut with all its lines granted
function string_open(var m : Machine; string : StringIndex) : boolean;
begin
  return m.answered < string & string <= m.started
       & forall older : StringIndex do
           older <= m.answered | older >= string
           | m.cut[older] & m.not_granted[older] = 0
         end;
end;

-- The L2 has sent the entry's grant, which is what its wait on a snoop hit
-- goes by.
function l2_granted_entry(var m : Machine; e : Entry) : boolean;
begin
  return m.entries[e].state = OWNED | m.entries[e].state = DRAINING
       | m.entries[e].state = REQUESTED & m.l2_granted[m.entries[e].line]
         & m.l2_queue[m.entries[e].line][0] = e;
end;

-- the entry's beat has not yet reached the l2_wr_ port register
function beat_to_come(var m : Machine; e : Entry) : boolean;
begin
  return m.entries[e].state != FREE & m.entries[e].state != DRAINING
       | m.drain_read.valid & m.drain_read.entry = e
       | m.drain_merge.valid & m.drain_merge.entry = e
       | m.wo_chain.valid & m.wo_chain.entry = e;
end;

-- =============================================================================
-- Tracker decisions
-- =============================================================================

-- lines first, one decision in two cycles
function dispatch_now(var m : Machine) : boolean;
begin
  return m.head.valid & m.free_count > 0 & !m.decided_last;
end;

-- The tracker looks one cycle ahead and keeps the SRAM free for the next
-- line of the bank. It does so only for a line that has a free entry to go
-- to, because holding slots back from a full bank deadlocks it.
function line_next_cycle(var m : Machine; arriving : boolean) : boolean;
begin
  return ((m.head.valid & !dispatch_now(m)) | arriving) & m.free_count > 0;
end;

function slot_now(var m : Machine; arriving : boolean) : boolean;
begin
  return m.slot_seen & m.wr_credits > 0 & m.slot_lockout = 0
       & !m.decided_last & !dispatch_now(m)
       & !line_next_cycle(m, arriving);
end;

function request_own_now(var m : Machine) : boolean;
begin
  return m.pend_own_seen & m.req_credits > 0 & m.req_lockout = 0;
end;

function request_rfo_now(var m : Machine) : boolean;
begin
  return m.pend_rfo_seen & m.req_credits > 0 & m.req_lockout = 0
       & m.buffer_count > 0;
end;

-- =============================================================================
-- Bank selections
-- =============================================================================

function lowest_free(var m : Machine) : Entry;
var found : Entry;
begin
  undefine found;
  for e : Entry do
    if m.entries[e].state = FREE & isundefined(found) then
      found := e;
    end;
  end;
  assert !isundefined(found) "line sent to a bank with no free entry";
  return found;
end;

-- A younger copy is not offered in the cycle after its allocation, while its
-- kind and hold move into the entry.
function blocked(var m : Machine; e : Entry) : boolean;
begin
  return m.second_word.valid & m.second_word.entry = e & m.new_copy;
end;

-- grant buffers held by lines whose strings were not open when requested
function early_buffers(var m : Machine) : 0..RFO_BUFFERS;
var count : 0..RFO_BUFFERS;
begin
  count := 0;
  for b : Buffer do
    if !isundefined(m.buffer_owner[b]) then
      if m.buffer_early[b] then count := count + 1; end;
    end;
  end;
  return count;
end;

-- A read for ownership of a string that is not open is offered only while
-- such lines hold fewer than all but one of the buffers.
function offered(var m : Machine; e : Entry; rfo : boolean) : boolean;
begin
  return m.entries[e].state = WAITING & m.entries[e].rfo = rfo & !blocked(m, e)
       & (!rfo | m.entries[e].open | early_buffers(m) < RFO_BUFFERS - 1);
end;

function offered_request(var m : Machine; rfo : boolean) : Entry;
var found : Entry;
begin
  undefine found;
  for e : Entry do
    if offered(m, e, rfo) & isundefined(found) then
      found := e;
    end;
  end;
  assert !isundefined(found) "request grant with no request of its kind waiting";
  return found;
end;

function slot_offered(var m : Machine; e : Entry) : boolean;
begin
  return m.entries[e].state = OWNED & m.entries[e].open;
end;

-- owned lines of open strings, marked ones first
function offered_slot(var m : Machine) : Entry;
var found : Entry;
begin
  undefine found;
  for e : Entry do
    if slot_offered(m, e) & m.entries[e].mark & isundefined(found) then
      found := e;
    end;
  end;
  for e : Entry do
    if slot_offered(m, e) & isundefined(found) then
      found := e;
    end;
  end;
  assert !isundefined(found) "slot grant with no owned line";
  return found;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  clear_line(s.head);
  s.arrived := 0;
  s.cutting := 1;
  s.started := 0;
  s.answered := 0;
  for string : StringIndex do
    s.cut[string] := false;
    s.not_left[string] := 0;
    s.not_granted[string] := 0;
    s.open_out[string] := false;
    s.open_in[string] := false;
  end;
  for l : Line do
    s.sent[l] := false;
    s.string_lines[l] := false;
    undefine s.l2_queue[l];
    s.l2_count[l] := 0;
    s.l2_granted[l] := false;
    s.in_flight[l] := 0;
  end;

  s.free_count := ENTRY_COUNT;
  s.buffer_count := RFO_BUFFERS;
  s.req_credits := REQ_CREDITS;
  s.wr_credits := WR_CREDITS;
  s.req_lockout := 0;
  s.slot_lockout := 0;
  s.decided_last := false;
  s.pend_own_seen := false;
  s.pend_rfo_seen := false;
  s.slot_seen := false;
  clear_entry_bus(s.release_sent);
  clear_entry_bus(s.gnt_route);
  s.wr_credit_in := false;
  s.req_credit_in := false;

  clear_line(s.in_bus);
  s.rq_grant.valid := false;
  undefine s.rq_grant.rfo;
  clear_entry_bus(s.gnt_bus);
  s.slot_grant := false;
  clear_entry_bus(s.rel_bus);

  for e : Entry do
    clear_entry(s.entries[e]);
  end;
  s.new_copy := false;
  s.new_held := false;
  undefine s.new_older;
  for b : Buffer do
    undefine s.buffer_owner[b];
    undefine s.buffer_filled[b];
    undefine s.buffer_early[b];
  end;
  clear_entry_bus(s.second_word);
  clear_entry_bus(s.drain_read);
  clear_entry_bus(s.drain_merge);

  s.pend_own := false;
  s.pend_rfo := false;
  s.slot_req := false;
  clear_request_bus(s.rq_chain);
  clear_beat(s.wo_chain);

  clear_request_bus(s.l2_req_port);
  clear_entry_bus(s.l2_gnt_port);
  clear_beat(s.l2_wr_port);

  s.gnt_credits := GNT_CREDITS;
  s.gnt_credit_in := false;
  undefine s.waiting_on;
  clear_snoop(s.snoop);
  s.snoops := 0;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Inputs of the cycle:
--   arrival    0 no line, else the next line at the splitter (line, kind)
--   grant      0 no grant, else the L2 grants the line's request
--   snoop      0 no snoop, else the L2 presents a snoop to the line
--   prefer_rfo the tracker's choice when both kinds of request wait
--
-- A line joins the string of the line before it unless that string has a
-- line of its address, and then it starts the next string. A combined line
-- ends the string it joins or starts in the same way, opens the next one and
-- is requested ownership only.
ruleset arrival : 0..2*LINE_COUNT; grant : 0..LINE_COUNT; snoop : 0..LINE_COUNT;
        prefer_rfo : boolean do
rule "cycle"
  -- next line into an empty head
  (arrival = 0
   | s.arrived < LINE_LIMIT & (!s.head.valid | dispatch_now(s))
     & s.cutting + strings_started(s, (arrival - 1) / 2) <= LINE_LIMIT
     & (s.arrived + 1 != COMBINED_AT | (arrival - 1) % 2 = 0))
  -- L2 grant, never to a line it snoops or waits on
  & (grant = 0
     | s.l2_count[grant-1] > 0 & !s.l2_granted[grant-1] & s.gnt_credits > 0
       & !(s.snoop.stage > 0 & s.snoop.line = grant-1)
       & (isundefined(s.waiting_on) | s.waiting_on != grant-1))
  -- one snoop at a time
  & (snoop = 0
     | s.snoop.stage = 0 & (isundefined(s.waiting_on) | s.waiting_on != snoop-1)
       & (SNOOP_LIMIT = 0 | s.snoops < SNOOP_LIMIT))
  -- kind choice only when both can go
  & (!prefer_rfo | request_own_now(s) & request_rfo_now(s))
==>
var now        : Machine;
var arriving   : boolean;
var dispatch   : boolean;
var slot       : boolean;
var request    : boolean;
var request_rfo : boolean;
var target     : Entry;
var youngest   : Entry;
var taken      : Entry;
var chosen     : Entry;
var line       : Line;
var string     : StringIndex;
var hit        : boolean;
var since      : boolean;
var sram_uses  : 0..4;
begin
  now := s;
  arriving := arrival > 0;
  sram_uses := 0;

  ---------------------------------------------------------------------------
  -- tracker decisions
  ---------------------------------------------------------------------------

  dispatch := dispatch_now(now);
  slot := slot_now(now, arriving);
  request := request_own_now(now) | request_rfo_now(now);
  request_rfo := request_rfo_now(now) & (prefer_rfo | !request_own_now(now));

  -- splitter and intake bus
  if dispatch then
    s.in_bus := now.head;
    undefine s.in_bus.tail;
    s.free_count := s.free_count - 1;
    clear_line(s.head);
  else
    clear_line(s.in_bus);
  end;

  -- A string is cut once the next string's first line is at the head, and
  -- the last string once its last line is sent.
  if arriving then
    line := (arrival - 1) / 2;
    s.head.valid := true;
    s.head.line := line;
    s.head.rfo := (arrival - 1) % 2 = 1;
    s.head.combined := now.arrived + 1 = COMBINED_AT;
    s.head.tail := now.arrived + 1 = LINE_LIMIT;
    s.arrived := s.arrived + 1;
    s.sent[line] := true;
    if now.string_lines[line] then
      s.cut[now.cutting] := true;
      s.cutting := now.cutting + 1;
    end;
    s.head.string := s.cutting;
    if s.head.combined then
      s.cutting := s.cutting + 1;
    end;
    if now.string_lines[line] | s.head.combined then
      for l : Line do s.string_lines[l] := l = line; end;
    else
      s.string_lines[line] := true;
    end;
  end;

  -- A combined line cuts its string and opens the next one. It counts as
  -- sent in both, and as not yet granted in its own only.
  if dispatch then
    string := now.head.string;
    s.started := string;
    s.not_left[string] := s.not_left[string] + 1;
    s.not_granted[string] := s.not_granted[string] + 1;
    if now.head.combined then
      s.started := string + 1;
      s.not_left[string + 1] := s.not_left[string + 1] + 1;
      s.cut[string] := true;
    end;
    if now.head.tail then
      s.cut[string] := true;
    end;
  end;

  -- request grant
  if request then
    s.rq_grant.valid := true;
    s.rq_grant.rfo := request_rfo;
    s.req_credits := s.req_credits - 1;
    s.req_lockout := LOCKOUT;
    if request_rfo then
      s.buffer_count := s.buffer_count - 1;
    end;
  else
    s.rq_grant.valid := false;
    undefine s.rq_grant.rfo;
    if now.req_lockout > 0 then s.req_lockout := now.req_lockout - 1; end;
  end;

  -- slot grant
  s.slot_grant := slot;
  if slot then
    s.wr_credits := s.wr_credits - 1;
    s.slot_lockout := LOCKOUT;
  elsif now.slot_lockout > 0 then
    s.slot_lockout := now.slot_lockout - 1;
  end;
  s.decided_last := dispatch | slot;

  -- bank outputs registered again
  s.pend_own_seen := now.pend_own;
  s.pend_rfo_seen := now.pend_rfo;
  s.slot_seen := now.slot_req;

  -- release and free count
  s.rel_bus := now.release_sent;
  if now.l2_wr_port.valid then
    s.release_sent.valid := true;
    s.release_sent.entry := now.l2_wr_port.entry;
  else
    clear_entry_bus(s.release_sent);
  end;
  if now.rel_bus.valid then
    s.free_count := s.free_count + 1;
  end;

  -- grant buffer count
  if now.wo_chain.valid & now.wo_chain.rfo then
    s.buffer_count := s.buffer_count + 1;
  end;

  -- write-out credit
  s.wr_credit_in := now.l2_wr_port.valid;
  if now.wr_credit_in then
    s.wr_credits := s.wr_credits + 1;
  end;

  -- request credit once the L2 has taken the request
  s.req_credit_in := now.l2_req_port.valid;
  if now.req_credit_in then
    s.req_credits := s.req_credits + 1;
  end;

  -- grant routing and credit
  s.gnt_route := now.l2_gnt_port;
  s.gnt_bus := now.gnt_route;
  s.gnt_credit_in := now.gnt_route.valid;

  -- string counts, a combined line leaving both counts
  if now.gnt_route.valid then
    string := now.entries[now.gnt_route.entry].string;
    assert now.not_granted[string] > 0 "string count below zero";
    s.not_granted[string] := s.not_granted[string] - 1;
  end;
  if now.l2_wr_port.valid then
    string := now.l2_wr_port.string;
    assert now.not_left[string] > 0 "string count below zero";
    s.not_left[string] := s.not_left[string] - 1;
    if now.l2_wr_port.combined then
      assert now.not_left[string + 1] > 0 "string count below zero";
      s.not_left[string + 1] := s.not_left[string + 1] - 1;
    end;
  end;

  -- responses in string order
  if now.answered < LINE_LIMIT then
    string := now.answered + 1;
    if string <= now.started & now.cut[string] & now.not_left[string] = 0 then
      assert !exists e : Entry do
          holds_bytes_of(now.entries[e], string) & beat_to_come(now, e)
        end
        & !(now.in_bus.valid
            & (now.in_bus.string = string
               | now.in_bus.combined & now.in_bus.string + 1 = string))
        "string answered while a line holds its bytes";
      s.answered := string;
    end;
  end;

  -- open strings, registered by the tracker and again at the bank
  for string_index : StringIndex do
    s.open_out[string_index] := string_open(now, string_index);
  end;
  s.open_in := now.open_out;

  ---------------------------------------------------------------------------
  -- bank
  ---------------------------------------------------------------------------

  -- request taken this cycle
  undefine taken;
  if now.rq_grant.valid then
    taken := offered_request(now, now.rq_grant.rfo);
  end;

  -- New line into the lowest free entry. Any entry of its address makes it a
  -- younger copy, one released in this cycle included. It is held on the
  -- youngest copy if that has not sent its request, unless the request
  -- leaves in this cycle, because nothing would wake it then. Requests of a
  -- line leave in order, so the youngest unsent copy has the most older
  -- copies ahead of it.
  if now.in_bus.valid then
    target := lowest_free(now);
    undefine youngest;
    for e : Entry do
      if (now.entries[e].state = WAITING | now.entries[e].state = HELD)
         & now.entries[e].line = now.in_bus.line then
        if isundefined(youngest) then
          youngest := e;
        elsif now.entries[e].ahead > now.entries[youngest].ahead then
          youngest := e;
        end;
      end;
    end;
    s.entries[target].state := WAITING;
    s.entries[target].line := now.in_bus.line;
    s.entries[target].rfo := now.in_bus.rfo;
    s.entries[target].string := now.in_bus.string;
    s.entries[target].combined := now.in_bus.combined;
    s.entries[target].open := false;
    s.entries[target].ahead := now.in_flight[now.in_bus.line];
    if now.l2_wr_port.valid & now.l2_wr_port.line = now.in_bus.line then
      s.entries[target].ahead := now.in_flight[now.in_bus.line] - 1;
    end;
    s.in_flight[now.in_bus.line] := now.in_flight[now.in_bus.line] + 1;
    s.entries[target].mark := false;
    s.entries[target].words := 1;
    s.new_copy := exists e : Entry do
                    now.entries[e].state != FREE & now.entries[e].line = now.in_bus.line
                  end;
    s.new_held := false;
    undefine s.new_older;
    if !isundefined(youngest)
       & (isundefined(taken) | taken != youngest) then
      s.new_held := true;
      s.new_older := youngest;
    end;
    s.second_word.valid := true;
    s.second_word.entry := target;
    sram_uses := sram_uses + 1;
  else
    s.new_copy := false;
    s.new_held := false;
    undefine s.new_older;
    clear_entry_bus(s.second_word);
  end;

  -- A younger copy takes ownership only, and its hold, a cycle later. The
  -- hold is dropped if the older request leaves in that cycle.
  if now.second_word.valid then
    target := now.second_word.entry;
    s.entries[target].words := 2;
    sram_uses := sram_uses + 1;
    if now.new_copy then
      s.entries[target].rfo := false;
    end;
    if now.new_held & (isundefined(taken) | taken != now.new_older) then
      s.entries[target].state := HELD;
      s.entries[target].older := now.new_older;
    end;
  end;

  -- request grant, which wakes the copy held on it
  if now.rq_grant.valid then
    chosen := taken;
    s.entries[chosen].state := REQUESTED;
    for e : Entry do
      if now.entries[e].state = HELD & now.entries[e].older = chosen then
        s.entries[e].state := WAITING;
        undefine s.entries[e].older;
      end;
    end;
    if now.rq_grant.rfo then
      assert exists b : Buffer do isundefined(now.buffer_owner[b]) end
        "read for ownership with no free grant buffer";
      for b : Buffer do
        if isundefined(now.buffer_owner[b]) & isundefined(s.entries[chosen].buffer) then
          s.entries[chosen].buffer := b;
          s.buffer_owner[b] := chosen;
          s.buffer_filled[b] := false;
          s.buffer_early[b] := !now.entries[chosen].open;
        end;
      end;
    end;
    s.rq_chain.valid := true;
    s.rq_chain.entry := chosen;
    s.rq_chain.line := now.entries[chosen].line;
  else
    clear_request_bus(s.rq_chain);
  end;

  -- grant
  if now.gnt_bus.valid then
    chosen := now.gnt_bus.entry;
    assert now.entries[chosen].state = REQUESTED "grant for an entry with no request out";
    s.entries[chosen].state := OWNED;
    if now.entries[chosen].rfo then
      s.buffer_filled[now.entries[chosen].buffer] := true;
    end;
  end;

  -- slot grant, SRAM reads and merge
  if now.slot_grant then
    chosen := offered_slot(now);
    s.entries[chosen].state := DRAINING;
    assert now.entries[chosen].words >= 1 "first word read before it was written";
    s.drain_read.valid := true;
    s.drain_read.entry := chosen;
    sram_uses := sram_uses + 1;
  else
    clear_entry_bus(s.drain_read);
  end;
  if now.drain_read.valid then
    assert now.entries[now.drain_read.entry].words = 2 "second word read before it was written";
    sram_uses := sram_uses + 1;
  end;
  s.drain_merge := now.drain_read;
  if now.drain_merge.valid then
    chosen := now.drain_merge.entry;
    if now.entries[chosen].rfo then
      assert now.buffer_owner[now.entries[chosen].buffer] = chosen
             & now.buffer_filled[now.entries[chosen].buffer]
        "merge without the entry's grant data";
      undefine s.buffer_owner[now.entries[chosen].buffer];
      undefine s.buffer_filled[now.entries[chosen].buffer];
      undefine s.buffer_early[now.entries[chosen].buffer];
    end;
    s.wo_chain.valid := true;
    s.wo_chain.entry := chosen;
    s.wo_chain.line := now.entries[chosen].line;
    s.wo_chain.rfo := now.entries[chosen].rfo;
    s.wo_chain.string := now.entries[chosen].string;
    s.wo_chain.combined := now.entries[chosen].combined;
  else
    clear_beat(s.wo_chain);
  end;
  assert sram_uses <= 1 "two SRAM operations in one cycle";

  -- Each entry keeps a wo_open bit, 0 in the cycle after it is written. A
  -- combined line keeps the bit of the slot after its own.
  for e : Entry do
    if now.entries[e].state != FREE then
      s.entries[e].open :=
        now.open_in[newest_string(now.entries[e].string, now.entries[e].combined)];
    end;
  end;

  -- release
  if now.rel_bus.valid then
    chosen := now.rel_bus.entry;
    assert now.entries[chosen].state = DRAINING "release of an entry that is not draining";
    clear_entry(s.entries[chosen]);
  end;

  -- snoop compare and marks
  if now.snoop.stage = 2 then
    hit := false;
    for e : Entry do
      if now.entries[e].state != FREE & now.entries[e].line = now.snoop.line then
        hit := true;
        if s.entries[e].state != FREE then
          s.entries[e].mark := true;
        end;
      end;
    end;
    s.snoop.hit := hit;
  end;

  -- registered outputs
  s.pend_own := exists e : Entry do offered(now, e, false) end;
  s.pend_rfo := exists e : Entry do offered(now, e, true) end;
  s.slot_req := exists e : Entry do slot_offered(now, e) end;

  ---------------------------------------------------------------------------
  -- east edge and L2
  ---------------------------------------------------------------------------

  s.l2_req_port := now.rq_chain;
  s.l2_wr_port := now.wo_chain;

  -- L2 takes the beat and merges it under its byte enables
  if now.l2_wr_port.valid then
    line := now.l2_wr_port.line;
    assert now.l2_granted[line] & now.l2_queue[line][0] = now.l2_wr_port.entry
      "write-out of a line the L2 did not grant";
    assert now.entries[now.l2_wr_port.entry].ahead = 0 "write-outs of one line out of order";
    assert forall e : Entry do
        e = now.l2_wr_port.entry | now.entries[e].state = FREE
        | now.entries[e].string
          >= newest_string(now.l2_wr_port.string, now.l2_wr_port.combined)
        | l2_granted_entry(now, e)
      end "beat left before an older string's line was granted";
    s.in_flight[line] := s.in_flight[line] - 1;
    for e : Entry do
      if now.entries[e].state != FREE & now.entries[e].line = line
         & now.entries[e].ahead > 0 then
        s.entries[e].ahead := now.entries[e].ahead - 1;
      end;
    end;
    for position : 0..ENTRY_COUNT-1 do
      if position + 1 < now.l2_count[line] then
        s.l2_queue[line][position] := now.l2_queue[line][position+1];
      else
        undefine s.l2_queue[line][position];
      end;
    end;
    s.l2_count[line] := s.l2_count[line] - 1;
    s.l2_granted[line] := false;
    if now.snoop.stage > 0 & now.snoop.line = line then
      s.snoop.writeout_since := true;
    end;
  end;

  -- L2 takes the request behind every request of its line not yet written out
  if now.l2_req_port.valid then
    line := now.l2_req_port.line;
    assert now.entries[now.l2_req_port.entry].ahead = now.l2_count[line]
      "requests of one line in string order";
    s.l2_queue[line][s.l2_count[line]] := now.l2_req_port.entry;
    s.l2_count[line] := s.l2_count[line] + 1;
  end;

  -- L2 grant
  if now.gnt_credit_in then
    s.gnt_credits := s.gnt_credits + 1;
  end;
  if grant > 0 then
    line := grant - 1;
    s.l2_gnt_port.valid := true;
    s.l2_gnt_port.entry := now.l2_queue[line][0];
    s.l2_granted[line] := true;
    s.gnt_credits := s.gnt_credits - 1;
  else
    clear_entry_bus(s.l2_gnt_port);
  end;

  -- snoop stages and response
  if now.snoop.stage > 0 & now.snoop.stage < 4 then
    s.snoop.stage := now.snoop.stage + 1;
  end;
  if now.snoop.stage = 4 then
    line := now.snoop.line;
    if now.snoop.must_hit then
      assert now.snoop.hit "snoop missed a line with its request out";
    end;
    if now.snoop.must_miss then
      assert !now.snoop.hit "snoop hit a line never sent to the engine";
    end;
    since := now.snoop.writeout_since
             | now.l2_wr_port.valid & now.l2_wr_port.line = line;
    if now.snoop.hit & now.snoop.granted_before & !since then
      s.waiting_on := line;
    else
      assert !s.l2_granted[line]
        "line handed to the other core while the engine owns it";
    end;
    clear_snoop(s.snoop);
  end;
  if !isundefined(now.waiting_on)
     & now.l2_wr_port.valid & now.l2_wr_port.line = now.waiting_on then
    undefine s.waiting_on;
  end;

  -- A grant presented with the snoop counts as granted before it, and a beat
  -- that the L2 takes at the end of that cycle as received after it.
  if snoop > 0 then
    if SNOOP_LIMIT > 0 then
      s.snoops := now.snoops + 1;
    end;
    line := snoop - 1;
    s.snoop.stage := 1;
    s.snoop.line := line;
    s.snoop.must_hit := now.l2_count[line] > 0;
    s.snoop.must_miss := !now.sent[line];
    s.snoop.granted_before := now.l2_granted[line] | grant = snoop;
    s.snoop.writeout_since := now.l2_wr_port.valid & now.l2_wr_port.line = line;
  end;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

function finished() : boolean;
begin
  return s.arrived = LINE_LIMIT & !s.head.valid & s.answered = s.cutting
       & (forall e : Entry do s.entries[e].state = FREE end)
       & !s.in_bus.valid & !s.release_sent.valid & !s.rel_bus.valid
       & !s.wr_credit_in & !s.req_credit_in & !s.l2_wr_port.valid
       & s.free_count = ENTRY_COUNT & s.req_credits = REQ_CREDITS
       & s.wr_credits = WR_CREDITS & s.buffer_count = RFO_BUFFERS
       & s.gnt_credits = GNT_CREDITS & isundefined(s.waiting_on)
       & forall l : Line do s.l2_count[l] = 0 end;
end;

function free_entries() : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if s.entries[e].state = FREE then count := count + 1; end;
  end;
  return count;
end;

function free_buffers() : 0..RFO_BUFFERS;
var count : 0..RFO_BUFFERS;
begin
  count := 0;
  for b : Buffer do
    if isundefined(s.buffer_owner[b]) then count := count + 1; end;
  end;
  return count;
end;

invariant "tracker counts no more free entries than the bank has"
  s.free_count + (s.in_bus.valid ? 1 : 0) <= free_entries();

invariant "tracker counts no more free grant buffers than the bank has"
  s.buffer_count + (s.rq_grant.valid & s.rq_grant.rfo ? 1 : 0) <= free_buffers();

invariant "held entries wait on an unsent request of their line"
  forall e : Entry do
    s.entries[e].state = HELD ->
      (s.entries[s.entries[e].older].state = WAITING
       | s.entries[s.entries[e].older].state = HELD)
      & s.entries[s.entries[e].older].line = s.entries[e].line
  end;

invariant "no grant buffer waits behind an older copy of its line"
  forall l : Line do forall position : 1..ENTRY_COUNT-1 do
    position < s.l2_count[l] -> !s.entries[s.l2_queue[l][position]].rfo
  end end;

liveness "every line written out"
  finished();

-- =============================================================================
-- Cases to reach
-- =============================================================================

cover "line reaches its bank as the older entry of its line is released"
  s.in_bus.valid & s.rel_bus.valid
  & s.entries[s.rel_bus.entry].line = s.in_bus.line;

cover "line reaches its bank as the older request of its line is taken"
  s.in_bus.valid & s.rq_grant.valid
  & exists e : Entry do
      offered(s, e, s.rq_grant.rfo) & s.entries[e].line = s.in_bus.line
      & forall f : Entry do f >= e | !offered(s, f, s.rq_grant.rfo) end
    end;

cover "read for ownership arrives as a younger copy"
  s.second_word.valid & s.new_copy & s.entries[s.second_word.entry].rfo;

cover "younger copy deferred behind an older grant"
  exists l : Line do s.l2_count[l] > 1 & s.l2_granted[l] end;

cover "L2 waits on the older copy with the younger one deferred"
  !isundefined(s.waiting_on) & s.l2_count[s.waiting_on] > 1;

-- Reached only with more lines than entries, and three-deep chains only with
-- three entries.
cover "every entry owned and the next line waits"
  LINE_LIMIT <= ENTRY_COUNT
  | s.head.valid & forall e : Entry do s.entries[e].state = OWNED end;

cover "snoop to an owned line with every entry owned"
  LINE_LIMIT <= ENTRY_COUNT
  | s.snoop.stage = 2
  & (forall e : Entry do s.entries[e].state = OWNED end)
  & exists e : Entry do s.entries[e].line = s.snoop.line end;

cover "snoop reaches a requested entry that the L2 has granted"
  s.snoop.stage = 2 & s.l2_granted[s.snoop.line]
  & s.entries[s.l2_queue[s.snoop.line][0]].state = REQUESTED;

cover "grant and snoop reach the bank in one cycle"
  s.snoop.stage = 2 & s.gnt_bus.valid
  & s.entries[s.gnt_bus.entry].line = s.snoop.line;

cover "snoop to a held line"
  s.snoop.stage = 2
  & exists e : Entry do
      s.entries[e].state = HELD & s.entries[e].line = s.snoop.line
    end;

cover "snoop compared as its entry is released"
  s.snoop.stage = 2 & s.rel_bus.valid
  & s.entries[s.rel_bus.entry].line = s.snoop.line;

cover "snoop presented as the beat of its line is taken"
  s.snoop.stage = 1 & s.snoop.writeout_since & s.snoop.must_hit;

cover "read for ownership waits for a grant buffer"
  s.pend_rfo_seen & s.buffer_count = 0 & s.req_credits > 0;

cover "grants to the bank in consecutive cycles"
  s.gnt_bus.valid & s.gnt_route.valid;

cover "three entries of one line"
  ENTRY_COUNT < 3
  | exists e : Entry do exists f : Entry do exists g : Entry do
      e < f & f < g
      & s.entries[e].state != FREE & s.entries[f].state != FREE & s.entries[g].state != FREE
      & s.entries[e].line = s.entries[f].line & s.entries[f].line = s.entries[g].line
    end end end;

-- combined run only
cover "combined line owned while a line of its earlier string waits for its grant"
  COMBINED_AT = 0
  | exists e : Entry do exists f : Entry do
      s.entries[e].state = OWNED & s.entries[e].combined
      & f != e & s.entries[f].state != FREE & s.entries[f].string = s.entries[e].string
      & !l2_granted_entry(s, f)
    end end;

cover "line of the later string owned while its combined line waits for its grant"
  COMBINED_AT = 0
  | exists e : Entry do exists f : Entry do
      s.entries[e].state != FREE & s.entries[e].combined & !l2_granted_entry(s, e)
      & s.entries[f].state = OWNED & s.entries[f].string = s.entries[e].string + 1
    end end;

cover "beat of a combined line taken by the L2"
  COMBINED_AT = 0 | s.l2_wr_port.valid & s.l2_wr_port.combined;

cover "combined line arrives as a younger copy"
  COMBINED_AT = 0
  | s.in_bus.valid & s.in_bus.combined
    & exists e : Entry do
        s.entries[e].state != FREE & s.entries[e].line = s.in_bus.line
      end;

cover "earlier string's response waits on its combined line alone"
  COMBINED_AT = 0
  | s.answered < LINE_LIMIT
    & s.cut[s.answered + 1] & s.not_left[s.answered + 1] = 1
    & exists e : Entry do
        beat_to_come(s, e) & s.entries[e].combined
        & s.entries[e].string = s.answered + 1
      end;
