#!/usr/bin/env bash
# =============================================================================
# spread_bound_test.sh : sustained-rate check on good and broken traces
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

folder=build/spread_bound_test
rm -rf "$folder"
mkdir -p "$folder"

# One traced spread run
make --no-print-directory spread-trace SIM_TEST=spread SIM_SEED=1 NUM_CORES="${NUM_CORES:-4}" \
  > "$folder/good.log" 2>&1
grep -qx 'BENCH PASS' "$folder/good.log"

# Every request from cycle 8000 on, past the bench's window and before the
# last request, is moved one cycle later, so the stream has one idle cycle.
# Their grants stay, and the events are put back in cycle order.
python3 - "$folder/good.log" "$folder/idle.log" <<'EOF_PY'
import sys
other, events = [], []
for text in open(sys.argv[1]):
    words = text.split()
    if words and words[0] in ("l2req", "l2gnt", "l2wr"):
        cycle = int(words[1])
        if words[0] == "l2req" and cycle >= 8000:
            cycle += 1
        events.append((cycle, " ".join([words[0], str(cycle)] + words[2:]) + "\n"))
    else:
        other.append(text)
events.sort(key=lambda event: event[0])
with open(sys.argv[2], "w") as output:
    output.writelines(other + [text for cycle, text in events])
EOF_PY

# The last write-out is moved 20 cycles later. It must be the last event.
last=$(grep -n '^l2' "$folder/good.log" | tail -1 | cut -d: -f1)
if ! sed -n "${last}p" "$folder/good.log" | grep -q '^l2wr '; then
  echo "spread_bound_test: the trace does not end on a write-out" >&2
  exit 1
fi
awk -v last="$last" 'NR == last { $2 = $2 + 20 } { print }' "$folder/good.log" > "$folder/drain.log"

failed=0
expect() {
  local case=$1 pattern=$2 result
  if ! result=$(scripts/spread_bound.py "$folder/$case.log" 2> "$folder/$case.error"); then
    echo "FAIL $case: analysis ended with an error: $(head -1 "$folder/$case.error")"
    failed=$((failed + 1))
    return
  fi
  result=$(awk '$1 == "sustained" { $1 = ""; sub(/^ /, ""); print }' <<< "$result")
  if [[ "$result" =~ $pattern ]]; then
    echo "pass $case: sustained $result"
  else
    echo "FAIL $case: sustained '$result', expected /$pattern/"
    failed=$((failed + 1))
  fi
}

expect good  '^yes$'
expect idle  '^no: 1 cycles without a request$'
expect drain '^no: last write-out [0-9]+ cycles after the last request$'

echo "$((3 - failed)) of 3 cases as expected"
[ "$failed" -eq 0 ]
