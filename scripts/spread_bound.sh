#!/usr/bin/env bash
# =============================================================================
# spread_bound.sh : spread write-outs against the string order bound
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

tests="spread spread_wide"
seeds=16
jobs=8

# Runs longer than the bench's 150 fills keep a folder of their own
fills=${FILLS:-150}
if ! [[ "$fills" =~ ^[0-9]+$ ]]; then
  echo "spread_bound: FILLS must be a whole number, not '$fills'" >&2
  exit 2
fi
folder=build/spread_bound
sim_args=
if [ "$fills" != 150 ]; then
  folder=build/spread_bound_$fills
  sim_args=+fills=$fills
fi

# Traced simulations
run_one() {
  local test=$1 seed=$2 status=0
  make --no-print-directory spread-trace SIM_TEST="$test" SIM_SEED="$seed" SIM_ARGS="$sim_args" NUM_CORES=1 \
    > "$folder/${test}_$seed.log" 2>&1 || status=$?
  echo "$status" > "$folder/${test}_$seed.status"
}
export -f run_one
export folder sim_args

rm -rf "$folder"
mkdir -p "$folder"
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$@"' run_one

# Analysis
# A run that misses the window's count fails the bench with exactly one
# error, the shortfall itself. Such a run is still read and only marked
# short, since the shortfall is what this table measures. Any other error,
# a crash or an unreadable trace fails the whole script.
failed=0
later_rows=()
stream_rows=()
printf '%-12s %4s %7s %7s %7s %7s %7s  %s\n' test seed before inside by-end ideal delays result
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    log=$folder/${test}_$seed.log
    status=$(cat "$folder/${test}_$seed.status" 2>/dev/null || echo none)
    result=pass

    if [ "$status" != 0 ]; then
      errors=$(grep -c '^ERROR cycle ' "$log" || true)
      if [ "$errors" = 1 ] && grep -qx '1 checks failed' "$log" &&
         grep -Eqx "ERROR cycle [0-9]+: $test: [0-9]+ write-outs in 4000 cycles, below one line a cycle" "$log"; then
        result=short
      else
        result="FAIL exit $status, $errors bench errors"
      fi
    elif ! grep -qx 'BENCH PASS' "$log"; then
      result="FAIL no BENCH PASS"
    fi

    declare -A figure=()
    if analysis=$(scripts/spread_bound.py "$log" 2> "$folder/${test}_$seed.bound_error"); then
      while read -r name value; do
        figure[$name]=$value
      done <<< "$analysis"
    else
      result="FAIL analysis: $(head -1 "$folder/${test}_$seed.bound_error")"
    fi

    if [ -n "${figure[sustained]:-}" ]; then
      stream_rows+=("$test $seed ${figure[stream_first]} ${figure[stream_last]} ${figure[stream_idle]} ${figure[latency_max]} ${figure[drain]} ${figure[windows]} ${figure[windows_requests]} ${figure[windows_lowest]} ${figure[windows_highest]} ${figure[windows_ideal]} ${figure[sustained]}")
      if [ "${figure[sustained]}" != yes ] && [[ "$result" != FAIL* ]]; then
        result="FAIL not sustained"
      fi
    elif [[ "$result" != FAIL* ]]; then
      result="FAIL analysis: no sustained figure"
    fi

    [[ "$result" == FAIL* ]] && failed=$((failed + 1))
    printf '%-12s %4s %7s %7s %7s %7s %7s  %s\n' "$test" "$seed" "${figure[written_before]:--}" \
      "${figure[written_inside]:--}" "${figure[written_by_end]:--}" "${figure[ideal_inside]:--}" \
      "${figure[ideal_delays]:--}" "$result"
    if [ -n "${figure[later_windows]:-}" ]; then
      later_rows+=("$test $seed $((${figure[window_start]} + 4000)) ${figure[later_windows]}")
    fi
    unset figure
  done
done

# Later windows of 4000 cycles, back to back after the bench's own
if [ ${#later_rows[@]} -gt 0 ]; then
  echo
  printf '%-12s %4s %7s %7s %7s  %s\n' test seed from windows lowest counts
  for row in "${later_rows[@]}"; do
    read -r test seed from counts <<< "$row"
    lowest=$(tr ' ' '\n' <<< "$counts" | sort -n | head -1)
    printf '%-12s %4s %7s %7s %7s  %s\n' "$test" "$seed" "$from" "$(wc -w <<< "$counts")" "$lowest" "$counts"
  done
fi

# The stream from its first line request to its last, and every window of
# 4000 cycles from the bench's own that ends by the last request
echo
printf '%-12s %4s %6s %6s %5s %7s %5s %7s %8s %7s %7s %7s  %s\n' test seed first last idle latency drain windows requests lowest highest ideal sustained
for row in "${stream_rows[@]}"; do
  read -r test seed first last idle latency drain windows requests lowest highest ideal sustained <<< "$row"
  printf '%-12s %4s %6s %6s %5s %7s %5s %7s %8s %7s %7s %7s  %s\n' "$test" "$seed" "$first" "$last" "$idle" \
    "$latency" "$drain" "$windows" "$requests" "$lowest" "$highest" "$ideal" "$sustained"
done

total=$(( $(wc -w <<< "$tests") * seeds ))
echo "$((total - failed)) of $total runs read, logs in $folder"
[ "$failed" -eq 0 ]
