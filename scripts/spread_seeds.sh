#!/usr/bin/env bash
# =============================================================================
# spread_seeds.sh : both spread tests over sixteen seeds
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

tests="spread spread_wide"
seeds=16
jobs=8
window=4000
folder=build/spread_seeds

# Simulations
run_one() {
  local test=$1 seed=$2 status=0
  make --no-print-directory sim SIM_TEST="$test" SIM_SEED="$seed" NUM_CORES=1 \
    > "$folder/${test}_$seed.log" 2>&1 || status=$?
  echo "$status" > "$folder/${test}_$seed.status"
}
export -f run_one
export folder

rm -rf "$folder"
mkdir -p "$folder"
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    echo "$test $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$@"' run_one

# Results
# A run passes only with exit status 0, BENCH PASS, one window line of 4,000
# cycles and one figure that agrees with it. Any other window or figure line
# fails the run, because it means the bench's output has changed.
failed=0
printf '%-12s %4s %10s %4s  %s\n' test seed write-outs exit result
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    log=$folder/${test}_$seed.log
    status=$(cat "$folder/${test}_$seed.status" 2>/dev/null || echo none)
    writes=""
    figure=""
    reasons=()

    while IFS= read -r line; do
      case "$line" in
        FIGURE*)
          if [[ -z "$figure" && "$line" =~ ^FIGURE\ lines_per_cycle_${test}\ ([0-9]+\.[0-9]+)$ ]]; then
            figure=${BASH_REMATCH[1]}
          else
            reasons+=("unread line: $line")
          fi
          ;;
        window:*)
          if [[ -z "$writes" && "$line" =~ ^window:\ ([0-9]+)\ write-outs\ in\ cycles\ ([0-9]+)\ to\ ([0-9]+)$ ]] &&
             (( BASH_REMATCH[3] - BASH_REMATCH[2] + 1 == window )); then
            writes=${BASH_REMATCH[1]}
          else
            reasons+=("unread line: $line")
          fi
          ;;
      esac
    done < <(cat "$log" 2>/dev/null)

    [ "$status" = 0 ] || reasons+=("exit $status")
    grep -qx 'BENCH PASS' "$log" 2>/dev/null || reasons+=("no BENCH PASS")
    [ -n "$figure" ] || reasons+=("no figure")
    if [ -z "$writes" ]; then
      reasons+=("no write-out count")
    else
      (( writes >= window )) || reasons+=("below $window")
      [ -z "$figure" ] || [ "$(awk -v w="$writes" -v c="$window" 'BEGIN { printf "%.6f", w / c }')" = "$figure" ] ||
        reasons+=("figure $figure against $writes write-outs")
    fi

    if [ ${#reasons[@]} -eq 0 ]; then
      result=pass
    else
      failed=$((failed + 1))
      result="FAIL $(printf '%s, ' "${reasons[@]}")"
      result=${result%, }
    fi
    printf '%-12s %4s %10s %4s  %s\n' "$test" "$seed" "${writes:--}" "$status" "$result"
  done
done

total=$(( $(wc -w <<< "$tests") * seeds ))
echo "$((total - failed)) of $total runs passed, logs in $folder"
[ "$failed" -eq 0 ]
