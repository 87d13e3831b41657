#!/usr/bin/env bash
# =============================================================================
# ci.sh : run each landing check and count the results
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

for target in "$@"; do
  start=$(date +%s)
  echo "==== make $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "==== PASS $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "==== FAIL $target ($(( $(date +%s) - start )) s)"
  fi
done

for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
