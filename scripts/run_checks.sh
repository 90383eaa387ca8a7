#!/usr/bin/env bash
# =============================================================================
# run_checks.sh : run named check steps and count the outcome
# =============================================================================
# Usage: run_checks.sh LOG_DIR NAME "COMMAND" [NAME "COMMAND" ...]
set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures+=("$name")
    verdict=FAIL
  fi
  printf '%-4s  %-24s %5d s  %s\n' "$verdict" "$name" $(( $(date +%s) - start )) "$log_dir/$name.log"
  if [ "$verdict" = FAIL ]; then
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
