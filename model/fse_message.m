-- =============================================================================
-- fse_message.m : ownership protocol between engine and L2
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  ENTRY_COUNT  : 3;
  LINE_COUNT   : 2;
  GROUP_COUNT  : 2;
  STRING_COUNT : 3;
  RFO_BUFFERS  : 1;
  REQ_CREDITS  : 2;
  GNT_CREDITS  : 2;
  OTHER_TAKES  : 2;

  -- ragged lines requested ownership only (CTRL.PARTIAL)
  PARTIAL      : false;

  -- write-out waits for older strings
  ORDER_RULE   : true;

  -- the last string covers line X only and never falls back
  LAST_SHORT   : true;

  -- the last two strings share line Y, and any string before them covers
  -- line Y only
  PAIR_ONLY    : false;

-- =============================================================================
-- Types
-- =============================================================================

type
  Entry       : 0..ENTRY_COUNT-1;
  EntryLimit  : 2..ENTRY_COUNT;
  Line        : 0..LINE_COUNT-1;
  Group       : 0..GROUP_COUNT-1;
  StringIndex : 1..STRING_COUNT;
  Sequence    : 0..STRING_COUNT;
  Buffer      : 0..RFO_BUFFERS-1;

  GroupFlags  : array [Group] of boolean;
  GroupOrder  : array [Group] of Sequence;

  EntryState  : enum { FREE, WAITING, REQUESTED, OWNED, DRAINING };

  -- A combined line has the slot of its earlier string, owner, and holds the
  -- bytes of string owner + 1 from group head on.
  EntryRecord : record
    state     : EntryState;
    line      : Line;
    first     : Group;
    last      : Group;
    rfo       : boolean;
    copy      : boolean;
    combined  : boolean;
    head      : Group;
    owner     : StringIndex;
    mark      : boolean;
    buffer    : Buffer;
  end;

  GrantRecord : record
    tag   : Entry;
    fresh : GroupFlags;
  end;

  RequestRecord : record
    valid : boolean;
    line  : Line;
    rfo   : boolean;
    ahead : 0..ENTRY_COUNT-1;
  end;

  Holder      : enum { HOME, ENGINE };
  SplitPhase  : enum { IDLE, CUTTING, FALLBACK_WAIT, CORE_STORES };
  SnoopPhase  : enum { SNOOP_IDLE, SNOOP_SENT, SNOOP_WAIT };

-- =============================================================================
-- State
-- =============================================================================

var
  -- set-up
  entry_limit    : EntryLimit;

  -- core, splitter and checkpoint
  taken          : Sequence;
  split_phase    : SplitPhase;
  covered        : array [Line] of boolean;
  first_group    : array [Line] of Group;
  last_group     : array [Line] of Group;
  cut_line       : Line;
  lines_left     : array [StringIndex] of 0..LINE_COUNT;

  -- engine
  entries        : array [Entry] of EntryRecord;
  buffer_busy    : array [Buffer] of boolean;
  buffer_fresh   : array [Buffer] of GroupFlags;
  req_credits    : 0..REQ_CREDITS;

  -- grant channel, oldest first
  grant_count    : 0..GNT_CREDITS;
  grants         : array [0..GNT_CREDITS-1] of GrantRecord;

  -- L2
  requests       : array [Entry] of RequestRecord;
  holder         : array [Line] of Holder;
  copy_valid     : array [Line] of boolean;
  gnt_credits    : 0..GNT_CREDITS;

  -- other core and its snoop
  other_takes    : 0..OTHER_TAKES;
  snoop_phase    : SnoopPhase;
  snoop_line     : Line;
  granted_before : boolean;
  writeout_since : boolean;
  reader_seen    : Sequence;

  -- reference, by string index
  latest         : array [Line] of GroupOrder;
  applied        : array [Line] of GroupOrder;
  last_writer    : array [Line] of Sequence;

-- =============================================================================
-- Functions
-- =============================================================================

function covers(first : Group; last : Group; group : Group) : boolean;
begin
  return first <= group & group <= last;
end;

function full_line(first : Group; last : Group) : boolean;
begin
  return first = 0 & last = GROUP_COUNT-1;
end;

function free_entry_exists() : boolean;
begin
  return exists e : Entry do e < entry_limit & entries[e].state = FREE end;
end;

function free_buffer_exists() : boolean;
begin
  return exists b : Buffer do !buffer_busy[b] end;
end;

function every_buffer_free() : boolean;
begin
  return forall b : Buffer do !buffer_busy[b] end;
end;

-- latest string whose bytes the entry holds
function newest(e : Entry) : StringIndex;
begin
  if entries[e].combined then
    return entries[e].owner + 1;
  end;
  return entries[e].owner;
end;

-- Every line of every older string granted or gone. A combined line counts
-- among its earlier string's lines.
function string_open(s : StringIndex) : boolean;
begin
  return !ORDER_RULE
       | forall e : Entry do
           entries[e].state = FREE | entries[e].owner >= s
           | entries[e].state = OWNED | entries[e].state = DRAINING
         end;
end;

-- A read for ownership of a string that is not open may take a buffer only
-- while every other buffer stays free for the older strings. With one buffer
-- it waits until its string is open.
function buffer_allowed(e : Entry) : boolean;
begin
  return free_buffer_exists()
       & (string_open(entries[e].owner) | RFO_BUFFERS > 1 & every_buffer_free());
end;

-- an older string's entry of the same line has not sent its request
function older_request_waits(e : Entry) : boolean;
begin
  return exists f : Entry do
           entries[f].state = WAITING & entries[f].line = entries[e].line
           & entries[f].owner < entries[e].owner
         end;
end;

function marked_owned_exists() : boolean;
begin
  return exists e : Entry do
           entries[e].state = OWNED & entries[e].mark & string_open(newest(e))
         end;
end;

-- the entry holds bytes of the string that have not been written out
function holds_bytes_of(e : Entry; s : StringIndex) : boolean;
begin
  return entries[e].state != FREE & entries[e].state != DRAINING
       & (entries[e].owner = s | entries[e].combined & entries[e].owner + 1 = s);
end;

-- A string is answered once it has been cut and its count is zero, so the
-- count must not reach zero while a line holds its bytes.
procedure count_out(s : StringIndex);
begin
  assert lines_left[s] > 0 "string count below zero";
  lines_left[s] := lines_left[s] - 1;
  if lines_left[s] = 0 then
    assert !exists e : Entry do holds_bytes_of(e, s) end
      "string count at zero while a line holds its bytes";
  end;
end;

procedure clear_entry(e : Entry);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
  undefine entries[e].first;
  undefine entries[e].last;
  undefine entries[e].rfo;
  undefine entries[e].copy;
  undefine entries[e].combined;
  undefine entries[e].head;
  undefine entries[e].owner;
  undefine entries[e].mark;
  undefine entries[e].buffer;
end;

procedure clear_request(tag : Entry);
begin
  requests[tag].valid := false;
  undefine requests[tag].line;
  undefine requests[tag].rfo;
  undefine requests[tag].ahead;
end;

procedure end_snoop();
begin
  snoop_phase := SNOOP_IDLE;
  undefine snoop_line;
  undefine granted_before;
  undefine writeout_since;
end;

procedure end_string();
begin
  split_phase := IDLE;
  undefine covered;
  undefine first_group;
  undefine last_group;
  undefine cut_line;
end;

-- Lines are X, Y and Z in address order, each with two or three groups of
-- bytes. A string covers the lines from its first to its last, whole but
-- for its first bytes in its first line and its last bytes in its last line.
function shape_valid(first_line : Line; last_line : Line;
                     first : Group; last : Group) : boolean;
begin
  return first_line < last_line | first_line = last_line & first <= last;
end;

procedure set_shape(first_line : Line; last_line : Line; first : Group; last : Group);
begin
  for l : Line do
    covered[l] := first_line <= l & l <= last_line;
    if covered[l] then
      first_group[l] := (l = first_line ? first : 0);
      last_group[l] := (l = last_line ? last : GROUP_COUNT-1);
    end;
  end;
  cut_line := first_line;
end;

-- the string is the latest writer of its bytes in the reference memory
procedure record_string();
begin
  for l : Line do
    for g : Group do
      if covered[l] then
        if covers(first_group[l], last_group[l], g) then
          latest[l][g] := taken;
        end;
      end;
    end;
  end;
end;

-- next line of the string
procedure advance_cut();
begin
  if cut_line < LINE_COUNT-1 then
    if covered[cut_line+1] then
      cut_line := cut_line + 1;
      return;
    end;
  end;
  end_string();
end;

function first_line_of_string() : boolean;
begin
  if cut_line > 0 then
    return !covered[cut_line-1];
  end;
  return true;
end;

function last_line_of_string() : boolean;
begin
  if cut_line < LINE_COUNT-1 then
    return !covered[cut_line+1];
  end;
  return true;
end;

function lowest_free() : Entry;
var found : Entry;
begin
  undefine found;
  for e : Entry do
    if e < entry_limit & entries[e].state = FREE & isundefined(found) then
      found := e;
    end;
  end;
  return found;
end;

-- Data is tracked as freshness. A store to a group makes every copy of it in
-- a grant or a grant buffer stale.
procedure store_group(l : Line; g : Group);
begin
  for e : Entry do
    if entries[e].state = OWNED & entries[e].rfo & entries[e].line = l then
      buffer_fresh[entries[e].buffer][g] := false;
    end;
  end;
  for position : 0..GNT_CREDITS-1 do
    if position < grant_count & !isundefined(grants[position].fresh[g])
       & entries[grants[position].tag].line = l then
      grants[position].fresh[g] := false;
    end;
  end;
end;

-- The other core reads the line, stores over all of it and gives it back.
-- Holding it longer only delays grants, which the L2 may do anyway. A load
-- alone is covered, because the store only makes grant data stale.
procedure give_to_other(l : Line);
begin
  assert holder[l] != ENGINE "line handed to the other core while the engine owns it";
  assert copy_valid[l] "the other core read a line whose data is with the engine";

  -- read and order check
  for g : Group do
    if applied[l][g] > reader_seen then
      reader_seen := applied[l][g];
    end;
  end;
  assert !exists e : Entry do
      entries[e].state != FREE & entries[e].state != DRAINING
      & entries[e].line = l & entries[e].owner < reader_seen
    end "the other core read a line without an older string's store after a later one";

  for g : Group do
    store_group(l, g);
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

-- two or three usable entries
ruleset limit : EntryLimit do
startstate "set-up"
begin
  entry_limit := limit;

  taken := 0;
  end_string();
  for s : StringIndex do
    lines_left[s] := 0;
  end;

  for e : Entry do
    clear_entry(e);
    clear_request(e);
  end;
  for b : Buffer do
    buffer_busy[b] := false;
    undefine buffer_fresh[b];
  end;
  req_credits := REQ_CREDITS;
  gnt_credits := GNT_CREDITS;
  grant_count := 0;
  undefine grants;

  for l : Line do
    holder[l] := HOME;
    copy_valid[l] := true;
    last_writer[l] := 0;
    for g : Group do
      latest[l][g] := 0;
      applied[l][g] := 0;
    end;
  end;

  other_takes := 0;
  reader_seen := 0;
  end_snoop();
end;
end;

-- =============================================================================
-- Core, splitter and checkpoint
-- =============================================================================

-- Strings reach the splitter in request order. A fallback string stands for
-- one that falls back for any reason, the order reason included.
ruleset first_line : Line; last_line : Line; first : Group; last : Group;
        falls_back : boolean do
rule "string arrives"
  split_phase = IDLE & taken < STRING_COUNT
  & shape_valid(first_line, last_line, first, last)
  & (!LAST_SHORT | taken < STRING_COUNT-1 | last_line = 0 & !falls_back)
  & (!PAIR_ONLY | taken >= STRING_COUNT-2 | first_line = 1 & last_line = 1)
  & (!PAIR_ONLY | taken != STRING_COUNT-2 | last_line = 1 & last < GROUP_COUNT-1 & !falls_back)
  & (!PAIR_ONLY | taken != STRING_COUNT-1 | first_line = 1)
==>
begin
  taken := taken + 1;
  set_shape(first_line, last_line, first, last);
  record_string();
  if falls_back then
    split_phase := FALLBACK_WAIT;
  else
    split_phase := CUTTING;
  end;
end;
end;

-- A line that matches any entry of its address, draining ones included, is
-- a younger copy. It is requested ownership only and written out with its
-- own byte enables, so it takes no grant buffer.
rule "line to entry"
  split_phase = CUTTING & free_entry_exists()
==>
var target : Entry;
var copy   : boolean;
begin
  target := lowest_free();
  copy := exists e : Entry do
            entries[e].state != FREE & entries[e].line = cut_line
          end;

  entries[target].state := WAITING;
  entries[target].line := cut_line;
  entries[target].first := first_group[cut_line];
  entries[target].last := last_group[cut_line];
  entries[target].copy := copy;
  entries[target].combined := false;
  entries[target].rfo := !full_line(first_group[cut_line], last_group[cut_line])
                         & !PARTIAL & !copy;
  entries[target].owner := taken;
  entries[target].mark := false;
  lines_left[taken] := lines_left[taken] + 1;
  advance_cut();
end;

-- The string's last line is not its first and ends inside the line, and the
-- next string starts in it, goes on past it and has no fallback reason, and
-- the two byte ranges meet. The splitter may then send the line once, with
-- the earlier string's slot. It may also send two copies, through the two
-- rules above. Two lines never give such a pair.
ruleset last_line : Line; first : Group; last : Group do
rule "combined line to entry"
  LINE_COUNT >= 3 & split_phase = CUTTING & free_entry_exists()
  & taken < STRING_COUNT & last_line_of_string() & !first_line_of_string()
  & last_group[cut_line] < GROUP_COUNT-1
  & last_line > cut_line & first <= last_group[cut_line] + 1
==>
var target : Entry;
var copy   : boolean;
begin
  target := lowest_free();
  copy := exists e : Entry do
            entries[e].state != FREE & entries[e].line = cut_line
          end;
  assert first_group[cut_line] = 0 "combined line does not cover its line whole";

  entries[target].state := WAITING;
  entries[target].line := cut_line;
  entries[target].first := 0;
  entries[target].last := GROUP_COUNT-1;
  entries[target].copy := copy;
  entries[target].combined := true;
  entries[target].head := first;
  entries[target].rfo := false;
  entries[target].owner := taken;
  entries[target].mark := false;

  -- the next string, cut from its second line
  taken := taken + 1;
  set_shape(cut_line, last_line, first, last);
  record_string();
  lines_left[taken - 1] := lines_left[taken - 1] + 1;
  lines_left[taken] := lines_left[taken] + 1;
  advance_cut();
end;
end;

-- fallback after older write-outs
rule "fallback response"
  split_phase = FALLBACK_WAIT
  & forall s : StringIndex do s >= taken | lines_left[s] = 0 end
==>
begin
  split_phase := CORE_STORES;
end;

-- core stores after the response
rule "core store"
  split_phase = CORE_STORES
  & holder[cut_line] = HOME
  & !(snoop_phase != SNOOP_IDLE & snoop_line = cut_line)
==>
begin
  assert copy_valid[cut_line] "core store into a line without valid data";
  assert last_writer[cut_line] < taken "core store overtook an older write-out";
  for g : Group do
    if covers(first_group[cut_line], last_group[cut_line], g) then
      store_group(cut_line, g);
      applied[cut_line][g] := taken;
    end;
  end;
  last_writer[cut_line] := taken;
  advance_cut();
end;

-- =============================================================================
-- Engine
-- =============================================================================

-- A younger copy is held while an older copy of its line has not sent its
-- request, because the L2 grants a line's requests in the order it takes
-- them.
ruleset e : Entry do
rule "request"
  entries[e].state = WAITING & req_credits > 0
  & (!entries[e].rfo | buffer_allowed(e))
  & !older_request_waits(e)
==>
var line : Line;
var reserved : Buffer;
begin
  undefine reserved;
  line := entries[e].line;
  if entries[e].rfo then
    for b : Buffer do
      if !buffer_busy[b] & isundefined(reserved) then
        reserved := b;
      end;
    end;
    buffer_busy[reserved] := true;
    entries[e].buffer := reserved;
  end;
  entries[e].state := REQUESTED;
  req_credits := req_credits - 1;

  -- the L2 takes the request and returns its credit
  assert !requests[e].valid "request on a tag already in use";
  requests[e].ahead := 0;
  for t : Entry do
    if requests[t].valid & requests[t].line = line then
      requests[e].ahead := requests[e].ahead + 1;
    end;
  end;
  requests[e].valid := true;
  requests[e].line := line;
  requests[e].rfo := entries[e].rfo;
  req_credits := req_credits + 1;
end;
end;

-- The grant is always taken, because its buffer was reserved with the request.
rule "grant arrives"
  grant_count > 0
==>
var tag : Entry;
begin
  tag := grants[0].tag;
  assert entries[tag].state = REQUESTED "grant for an entry that has no request out";
  assert forall f : Entry do
      entries[f].state != OWNED | entries[f].line != entries[tag].line
    end "grant of a line that the engine still owns";
  entries[tag].state := OWNED;
  if entries[tag].rfo then
    buffer_fresh[entries[tag].buffer] := grants[0].fresh;
  end;
  for position : 0..GNT_CREDITS-2 do
    grants[position] := grants[position+1];
  end;
  undefine grants[GNT_CREDITS-1];
  grant_count := grant_count - 1;
  gnt_credits := gnt_credits + 1;
end;

-- Only lines of open strings leave, and a marked one goes ahead of every
-- unmarked one. A combined line waits for its later string to open. The L2
-- takes the beat at once, so write-out credits never run out here, and
-- merges it under its byte enables into its own copy.
ruleset e : Entry do
rule "write-out"
  entries[e].state = OWNED & string_open(newest(e))
  & (entries[e].mark | !marked_owned_exists())
==>
var line : Line;
begin
  line := entries[e].line;
  for g : Group do
    if !covers(entries[e].first, entries[e].last, g) then
      if entries[e].rfo then
        assert buffer_fresh[entries[e].buffer][g] "write-out carries stale bytes";
      else
        assert PARTIAL | entries[e].copy "ownership-only line without every byte";
      end;
    end;
  end;
  if entries[e].rfo then
    buffer_busy[entries[e].buffer] := false;
    undefine buffer_fresh[entries[e].buffer];
    undefine entries[e].buffer;
  end;
  entries[e].state := DRAINING;

  -- both strings' counts for a combined line
  count_out(entries[e].owner);
  if entries[e].combined then
    count_out(entries[e].owner + 1);
  end;

  -- the L2 takes the write-out
  assert holder[line] = ENGINE "write-out of a line the L2 did not grant";
  assert last_writer[line] < entries[e].owner "write-outs of one line out of string order";
  for g : Group do
    if covers(entries[e].first, entries[e].last, g) then
      store_group(line, g);
      if entries[e].combined & g >= entries[e].head then
        applied[line][g] := entries[e].owner + 1;
      else
        applied[line][g] := entries[e].owner;
      end;
    end;
  end;
  last_writer[line] := newest(e);
  holder[line] := HOME;
  copy_valid[line] := true;
  if snoop_phase != SNOOP_IDLE & snoop_line = line then
    writeout_since := true;
  end;
end;
end;

-- release after the write-out
ruleset e : Entry do
rule "release"
  entries[e].state = DRAINING
==>
begin
  clear_entry(e);
end;
end;

-- The response is taken at once. A write-out that would pass it is seen by
-- the L2 as one received after the snoop, which has the same outcome.
rule "snoop"
  snoop_phase = SNOOP_SENT
==>
var hit : boolean;
begin
  hit := false;
  for e : Entry do
    if entries[e].state != FREE & entries[e].line = snoop_line then
      hit := true;
      entries[e].mark := true;
    end;
  end;
  if hit & granted_before & !writeout_since then
    snoop_phase := SNOOP_WAIT;
  else
    give_to_other(snoop_line);
    end_snoop();
  end;
end;

-- =============================================================================
-- L2
-- =============================================================================

-- Grants go in any order, but never for a line being snooped. A line's
-- requests are granted in the order taken, each once the write-out of the
-- grant before it has been received. The L2 goes on granting other lines
-- while it waits on a hit, because the line it waits on can need an older
-- string's grant first.
ruleset t : Entry do
rule "grant"
  requests[t].valid & gnt_credits > 0
  & holder[requests[t].line] = HOME
  & requests[t].ahead = 0
  & !(snoop_phase != SNOOP_IDLE & snoop_line = requests[t].line)
==>
var line : Line;
begin
  line := requests[t].line;
  for other : Entry do
    if requests[other].valid & requests[other].line = line
       & requests[other].ahead > requests[t].ahead then
      requests[other].ahead := requests[other].ahead - 1;
    end;
  end;
  grants[grant_count].tag := t;
  if requests[t].rfo then
    assert copy_valid[line] "grant data read from a line the engine owns";
    for g : Group do
      grants[grant_count].fresh[g] := true;
    end;
  end;
  grant_count := grant_count + 1;
  gnt_credits := gnt_credits - 1;
  holder[line] := ENGINE;
  copy_valid[line] := false;
  clear_request(t);
end;
end;

-- other core asks for a line
ruleset l : Line do
rule "other core asks"
  snoop_phase = SNOOP_IDLE & other_takes < OTHER_TAKES
==>
begin
  other_takes := other_takes + 1;
  snoop_phase := SNOOP_SENT;
  snoop_line := l;
  granted_before := holder[l] = ENGINE;
  writeout_since := false;
end;
end;

rule "wait ends"
  snoop_phase = SNOOP_WAIT & writeout_since
==>
begin
  give_to_other(snoop_line);
  end_snoop();
end;

-- =============================================================================
-- Completion
-- =============================================================================

function finished() : boolean;
begin
  return taken = STRING_COUNT & split_phase = IDLE
       & (forall e : Entry do entries[e].state = FREE end)
       & (forall l : Line do holder[l] = HOME end)
       & snoop_phase = SNOOP_IDLE
       & grant_count = 0
       & req_credits = REQ_CREDITS
       & gnt_credits = GNT_CREDITS;
end;

-- Keeps the finished state from counting as stuck.
rule "idle"
  finished()
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "final memory follows program order"
  finished() ->
    forall l : Line do
      copy_valid[l]
      & forall g : Group do applied[l][g] = latest[l][g] end
    end;

invariant "engine owns only lines the L2 granted"
  forall e : Entry do
    entries[e].state = OWNED -> holder[entries[e].line] = ENGINE
  end;

invariant "grants of one line in string order"
  forall e : Entry do forall f : Entry do
    (entries[e].state = OWNED | entries[e].state = DRAINING)
    & (entries[f].state = WAITING | entries[f].state = REQUESTED)
    & entries[e].line = entries[f].line
    -> entries[e].owner < entries[f].owner
  end end;

invariant "no grant buffer waits behind an older copy of its line"
  forall t : Entry do
    requests[t].valid & requests[t].rfo
    -> requests[t].ahead = 0 & holder[requests[t].line] = HOME
  end;

-- cases to reach
cover "two requests out for one line"
  exists t : Entry do exists u : Entry do
    t != u & requests[t].valid & requests[u].valid
    & requests[t].line = requests[u].line
  end end;

cover "three strings share a line"
  STRING_COUNT < 3
  | exists e : Entry do exists f : Entry do exists g : Entry do
      e < f & f < g
      & entries[e].state != FREE & entries[f].state != FREE & entries[g].state != FREE
      & entries[e].line = entries[f].line & entries[f].line = entries[g].line
    end end end;

cover "request waits for an older request of its line"
  exists e : Entry do
      entries[e].state = WAITING & older_request_waits(e)
      & (!entries[e].rfo | buffer_allowed(e))
    end;

cover "snoop between grant and owned entry"
  snoop_phase = SNOOP_WAIT
  & exists position : 0..GNT_CREDITS-1 do
      position < grant_count & entries[grants[position].tag].mark
    end;

cover "every usable entry owned and a snoop waits"
  snoop_phase = SNOOP_WAIT & split_phase = CUTTING
  & forall e : Entry do e >= entry_limit | entries[e].state = OWNED end;

cover "snoop waits with a later request of its line deferred"
  snoop_phase = SNOOP_WAIT
  & exists t : Entry do requests[t].valid & requests[t].line = snoop_line end;

cover "write-out between snoop and compare with a later request deferred"
  snoop_phase = SNOOP_SENT & writeout_since
  & exists t : Entry do requests[t].valid & requests[t].line = snoop_line end;

cover "fallback waits on an older line"
  split_phase = FALLBACK_WAIT & exists s : StringIndex do lines_left[s] > 0 end;

cover "later string owned while an older line waits for its grant"
  exists e : Entry do exists f : Entry do
    entries[e].state = OWNED
    & (entries[f].state = WAITING | entries[f].state = REQUESTED)
    & entries[f].owner < entries[e].owner
  end end;

cover "snoop waits on a line of a string that is not open"
  snoop_phase = SNOOP_WAIT
  & exists e : Entry do
      entries[e].state = OWNED & entries[e].line = snoop_line
      & !string_open(entries[e].owner)
    end;

cover "later store read while an older line is with the engine"
  exists e : Entry do
    entries[e].state != FREE & entries[e].state != DRAINING
    & entries[e].owner < reader_seen
  end;

cover "younger copy deferred behind an owned line"
  exists t : Entry do
    requests[t].valid & holder[requests[t].line] = ENGINE
  end;

cover "partial write-out of a younger copy"
  exists e : Entry do
    entries[e].state = DRAINING & entries[e].copy
    & !full_line(entries[e].first, entries[e].last)
  end;

-- reachable in some runs only
cover "read for ownership of a string that is not open holds a buffer"
  RFO_BUFFERS = 1
  | exists e : Entry do
      (entries[e].state = REQUESTED | entries[e].state = OWNED)
      & entries[e].rfo & !string_open(entries[e].owner)
    end;

cover "partial write-out of a line that is not a copy"
  !PARTIAL
  | exists e : Entry do
      entries[e].state = DRAINING & !entries[e].copy
      & !full_line(entries[e].first, entries[e].last)
    end;

-- runs over three lines only
cover "combined line written out with both strings' bytes"
  LINE_COUNT < 3
  | exists e : Entry do
      entries[e].state = DRAINING & entries[e].combined & entries[e].head > 0
    end;

cover "combined line owned while a line of its earlier string waits for its grant"
  LINE_COUNT < 3
  | exists e : Entry do exists f : Entry do
      entries[e].state = OWNED & entries[e].combined
      & (entries[f].state = WAITING | entries[f].state = REQUESTED)
      & entries[f].owner = entries[e].owner
    end end;

cover "line of the later string owned while its combined line waits for its grant"
  LINE_COUNT < 3
  | exists e : Entry do exists f : Entry do
      (entries[e].state = WAITING | entries[e].state = REQUESTED) & entries[e].combined
      & entries[f].state = OWNED & entries[f].owner = entries[e].owner + 1
    end end;

cover "snoop waits on a combined line"
  LINE_COUNT < 3
  | snoop_phase = SNOOP_WAIT
    & exists e : Entry do
        entries[e].state = OWNED & entries[e].combined & entries[e].line = snoop_line
      end;

cover "combined line as a younger copy"
  LINE_COUNT < 3 | STRING_COUNT < 3
  | exists e : Entry do
      entries[e].state = REQUESTED & entries[e].combined & entries[e].copy
    end;
