#!/usr/bin/env bash
# =============================================================================
# mutants.sh : faulted copies of the models must fail
# =============================================================================

set -u

build=${1:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
passed=0
failed=0
mkdir -p "$build/mutants"

# mutant MODEL NAME EXPECTED SED-EXPRESSION [SIZE-EXPRESSION]
# Each copy carries one fault and must stop with the expected message. The
# optional second expression sets the sizes of a run first.
mutant() {
  local model=$1 name=$2 expected=$3 edit=$4 size=${5:-}
  local copy=$build/mutants/${model}_$name
  local deadlock=off
  [ "$model" = fse_message ] && deadlock=stuck

  sed -e "$size" "model/$model.m" > "$copy.sized.m"
  sed -e "$edit" "$copy.sized.m" > "$copy.m"
  if cmp -s "$copy.m" "$copy.sized.m"; then
    echo "mutant $name: edit matched nothing"
    failed=$((failed + 1))
    return
  fi

  rumur --threads "$threads" --deadlock-detection "$deadlock" \
      --output "$copy.c" "$copy.m" > "$copy.build.log" 2>&1 \
    && gcc -O2 -mcx16 -o "$copy.bin" "$copy.c" -lpthread >> "$copy.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "mutant $name: does not build, see $copy.build.log"
    failed=$((failed + 1))
    return
  fi

  timeout "$limit" "$copy.bin" > "$copy.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qE "$expected" "$copy.log"; then
    echo "mutant $name: caught ($expected)"
    passed=$((passed + 1))
  else
    echo "mutant $name: NOT caught, exit $status, see $copy.log"
    failed=$((failed + 1))
  fi
}

# -----------------------------------------------------------------------------
# Message model
# -----------------------------------------------------------------------------

# Checks dropped where a fault must be seen through to its deadlock
no_order_check='/^invariant "grants of one line in string order"$/,/^  end end;$/d'
no_buffer_check='/^invariant "no grant buffer waits behind an older copy of its line"$/,/^  end;$/d'

mutant fse_message grants_any_order 'grants of one line in string order' \
  "/^  & requests\\[t\\].ahead = 0\$/d; $no_buffer_check"

mutant fse_message grants_any_order_unchecked 'deadlock' \
  "/^  & requests\\[t\\].ahead = 0\$/d; $no_order_check; $no_buffer_check"

mutant fse_message requests_any_order 'no grant buffer waits behind an older copy' \
  '/^  & !older_request_waits(e)$/d'

mutant fse_message requests_any_order_unchecked 'deadlock' \
  "/^  & !older_request_waits(e)\$/d; $no_order_check; $no_buffer_check"

mutant fse_message grant_before_writeout 'grant of a line that the engine still owns|only lines the L2 granted' \
  '/^  & holder\[requests\[t\].line\] = HOME$/d'

mutant fse_message grant_before_writeout_partial 'grant of a line that the engine still owns|only lines the L2 granted' \
  's/^  PARTIAL      : false;$/  PARTIAL      : true;/; /^  & holder\[requests\[t\].line\] = HOME$/d'

mutant fse_message credit_with_grant 'deadlock' \
  's/^  REQ_CREDITS  : 2;$/  REQ_CREDITS  : 1;/; /^  req_credits := req_credits + 1;$/d; s/^  clear_request(t);$/&\n  req_credits := req_credits + 1;/'

mutant fse_message snoop_owned_only 'handed to the other core while the engine owns it' \
  's/^    if entries\[e\].state != FREE & entries\[e\].line = snoop_line then$/    if (entries[e].state = OWNED | entries[e].state = DRAINING) \& entries[e].line = snoop_line then/'

mutant fse_message wait_on_every_hit 'deadlock' \
  's/^  if hit & granted_before & !writeout_since then$/  if hit \& !writeout_since then/'

mutant fse_message fallback_early 'out of string order|overtook an older write-out|without an older string.s store' \
  's/^  & forall s : StringIndex do s >= taken | lines_left\[s\] = 0 end$/  \& true/'

mutant fse_message grant_during_snoop 'handed to the other core while the engine owns it' \
  's/^  & !(snoop_phase != SNOOP_IDLE & snoop_line = requests\[t\].line)$/  \& !(snoop_phase = SNOOP_WAIT \& snoop_line = requests[t].line)/'

mutant fse_message no_string_order 'without an older string.s store after a later one' \
  's/^  ORDER_RULE   : true;$/  ORDER_RULE   : false;/'

mutant fse_message grants_stop_in_wait 'deadlock' \
  's/^  & !(snoop_phase != SNOOP_IDLE & snoop_line = requests\[t\].line)$/& \& snoop_phase != SNOOP_WAIT/'

mutant fse_message buffer_for_any_string 'deadlock' \
  's/^       & (string_open(entries\[e\].owner) | RFO_BUFFERS > 1 & every_buffer_free());$/       \& true;/'

mutant fse_message copy_reads_for_ownership 'no grant buffer waits behind an older copy' \
  's/^                         & !PARTIAL & !copy;$/                         \& !PARTIAL;/'

mutant fse_message copy_reads_for_ownership_two 'deadlock' \
  's/^  RFO_BUFFERS  : 1;$/  RFO_BUFFERS  : 2;/; s/^       & (string_open(entries\[e\].owner) | RFO_BUFFERS > 1 & every_buffer_free());$/       \& true;/; s/^                         & !PARTIAL & !copy;$/                         \& !PARTIAL;/; '"$no_buffer_check"

mutant fse_message copy_enables_every_byte 'final memory follows program order' \
  's/^    if covers(entries\[e\].first, entries\[e\].last, g) then$/    if covers(entries[e].first, entries[e].last, g) | entries[e].copy then/'

# sizes of the run fse_message_pair
pair='s/^  LINE_COUNT   : 2;$/  LINE_COUNT   : 3;/; s/^  GROUP_COUNT  : 2;$/  GROUP_COUNT  : 3;/; s/^  STRING_COUNT : 3;$/  STRING_COUNT : 2;/; s/^  LAST_SHORT   : true;$/  LAST_SHORT   : false;/; s/^  PAIR_ONLY    : false;$/  PAIR_ONLY    : true;/'

mutant fse_message combined_offered_with_earlier 'without an older string.s store after a later one' \
  's/^  entries\[e\].state = OWNED & string_open(newest(e))$/  entries[e].state = OWNED \& string_open(entries[e].owner)/' \
  "$pair"

mutant fse_message combined_counted_in_later 'without an older string.s store after a later one' \
  's/^           entries\[e\].state = FREE | entries\[e\].owner >= s$/           entries[e].state = FREE | newest(e) >= s/' \
  "$pair"

mutant fse_message combined_out_of_earlier_count 'string count at zero while a line holds its bytes' \
  '/^  lines_left\[taken - 1\] := lines_left\[taken - 1\] + 1;$/d; s/^  count_out(entries\[e\].owner);$/  if !entries[e].combined then count_out(entries[e].owner); end;/' \
  "$pair"

mutant fse_message combined_read_for_ownership 'deadlock' \
  's/^  entries\[target\].rfo := false;$/  entries[target].rfo := !PARTIAL;/' \
  "$pair"

# -----------------------------------------------------------------------------
# Pipeline model
# -----------------------------------------------------------------------------

mutant fse_pipeline held_on_request_taken 'held entries wait on an unsent request|liveness property .* violated' \
  's/^       & (isundefined(taken) | taken != youngest) then$/       then/'

mutant fse_pipeline held_as_request_leaves 'held entries wait on an unsent request|liveness property .* violated' \
  's/^    if now.new_held & (isundefined(taken) | taken != now.new_older) then$/    if now.new_held then/'

mutant fse_pipeline copy_never_held 'requests of one line in string order' \
  's/^      s.new_held := true;$/      s.new_held := false;/'

mutant fse_pipeline copy_offered_at_once 'request grant with no request of its kind waiting' \
  's/^  return m.second_word.valid & m.second_word.entry = e & m.new_copy;$/  return false;/'

# sizes of the run fse_pipeline_deep
deep='s/^  ENTRY_COUNT : 2;$/  ENTRY_COUNT : 3;/; s/^  RFO_BUFFERS : 1;$/  RFO_BUFFERS : 2;/; s/^  SNOOP_LIMIT : 0;$/  SNOOP_LIMIT : 1;/'

# With one buffer a copy that keeps its kind reads for ownership only once its
# string is open, and then the older copy's beat always reaches the L2 first.
mutant fse_pipeline copy_keeps_kind 'no grant buffer waits behind an older copy' \
  '/^      s.entries\[target\].rfo := false;$/d' \
  "$deep"

mutant fse_pipeline lookahead_any_line 'liveness property .* violated' \
  's/^  return ((m.head.valid & !dispatch_now(m)) | arriving) & m.free_count > 0;$/  return (m.head.valid \& !dispatch_now(m)) | arriving;/'

mutant fse_pipeline grant_with_snoop 'handed to the other core while the engine owns it' \
  's/^    s.snoop.granted_before := now.l2_granted\[line\] | grant = snoop;$/    s.snoop.granted_before := now.l2_granted[line];/'

mutant fse_pipeline wait_on_every_hit 'liveness property .* violated' \
  's/^    if now.snoop.hit & now.snoop.granted_before & !since then$/    if now.snoop.hit \& !since then/'

mutant fse_pipeline release_early 'snoop missed a line with its request out' \
  '/^  s.rel_bus := now.release_sent;$/,/clear_entry_bus(s.release_sent)/s/l2_wr_port/wo_chain/'

mutant fse_pipeline lockout_short 'request grant with no request of its kind waiting' \
  's/^  LOCKOUT     : 3;$/  LOCKOUT     : 1;/'

mutant fse_pipeline buffer_counted_early 'free grant buffers' \
  's/^  if now.wo_chain.valid & now.wo_chain.rfo then$/  if now.drain_read.valid \& now.entries[now.drain_read.entry].rfo then/'

mutant fse_pipeline spacing_ignored 'two SRAM operations in one cycle' \
  's/^  return m.head.valid & m.free_count > 0 & !m.decided_last;$/  return m.head.valid \& m.free_count > 0;/'

mutant fse_pipeline snoop_owned_only 'snoop missed a line with its request out' \
  's/^      if now.entries\[e\].state != FREE & now.entries\[e\].line = now.snoop.line then$/      if (now.entries[e].state = OWNED | now.entries[e].state = DRAINING) \& now.entries[e].line = now.snoop.line then/'

# sizes of the run fse_pipeline_combined
combined_at='s/^  COMBINED_AT : 0;$/  COMBINED_AT : 2;/'

mutant fse_pipeline combined_offered_with_earlier 'beat left before an older string.s line was granted' \
  's/^        now.open_in\[newest_string(now.entries\[e\].string, now.entries\[e\].combined)\];$/        now.open_in[now.entries[e].string];/' \
  "$combined_at"

mutant fse_pipeline combined_counted_in_later 'beat left before an older string.s line was granted' \
  's/^    s.not_granted\[string\] := s.not_granted\[string\] + 1;$/    s.not_granted[newest_string(string, now.head.combined)] := s.not_granted[newest_string(string, now.head.combined)] + 1;/; s/^    string := now.entries\[now.gnt_route.entry\].string;$/    string := newest_string(now.entries[now.gnt_route.entry].string, now.entries[now.gnt_route.entry].combined);/' \
  "$combined_at"

mutant fse_pipeline combined_leaves_one_count 'liveness property .* violated' \
  '/^    if now.l2_wr_port.combined then$/,/^    end;$/d' \
  "$combined_at"

mutant fse_pipeline combined_read_for_ownership 'liveness property .* violated' \
  's/^     & (s.arrived + 1 != COMBINED_AT | (arrival - 1) % 2 = 0))$/     \& true)/' \
  "$combined_at"

echo "mutants: $passed passed, $failed failed"
[ $failed -eq 0 ]
