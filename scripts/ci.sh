#!/usr/bin/env bash
# =============================================================================
# ci.sh : run the landing checks in lanes and count the results
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Targets before a "--" form one lane, those after it another. Lanes run side
# by side, each target of a lane after the one before it.
lanes=()
lane=""
for word in "$@"; do
  if [ "$word" = "--" ]; then
    lanes+=("$lane")
    lane=""
  else
    lane="$lane $word"
  fi
done
lanes+=("$lane")

run_lane() {
  local passed=0 failed=0 target start
  for target in $1; do
    start=$(date +%s)
    echo "==== make $target"
    if make --no-print-directory "$target"; then
      passed=$((passed + 1))
      echo "==== PASS $target ($(( $(date +%s) - start )) s)"
    else
      failed=$((failed + 1))
      echo "==== FAIL $target ($(( $(date +%s) - start )) s)"
    fi
  done
  echo "lane: $passed passed, $failed failed"
}

# Each lane's log is build/ci/NAME_INDEX.log, NAME from CI_LOG (default lane).
log_name=${CI_LOG:-lane}
mkdir -p build/ci
pids=()
for index in "${!lanes[@]}"; do
  run_lane "${lanes[$index]}" > "build/ci/${log_name}_$index.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
for index in "${!lanes[@]}"; do
  cat "build/ci/${log_name}_$index.log"
  counts=$(tail -1 "build/ci/${log_name}_$index.log")
  if [[ ! "$counts" =~ ^lane:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "lane $index ended without its count"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
  grep '^==== FAIL' "build/ci/${log_name}_$index.log" | sed 's/^==== FAIL /failed: /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
