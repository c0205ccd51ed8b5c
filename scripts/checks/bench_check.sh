#!/usr/bin/env bash
# usage: bench_check.sh NAME LOG_DIR RUNS COMMAND...
# COMMAND runs once for each line of RUNS, with that line's plusargs added. A
# run passes when it exits 0, prints no BENCH FAIL and ends with BENCH PASS.
set -u
name=$1
logs=$2
runs=$3
shift 3
mkdir -p "$logs"
count=0
first=""

[ -f "$runs" ] || { echo "CHECK $name FAIL: no run list $runs"; exit 1; }
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  count=$((count + 1))
  log="$logs/run_$count.log"
  # shellcheck disable=SC2086
  "$@" $plusargs >"$log" 2>&1 </dev/null
  status=$?
  last=$(grep -v "warning:" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $plusargs"
    continue
  fi
  # a broken bound names itself, and is given before the bench's own failures
  reason=$(grep -m 1 -o "bound [a-z_]*: .*" "$log" || grep -m 1 -o "BENCH FAIL .*" "$log" || echo "exit $status without BENCH PASS (see $log)")
  echo "FAIL  $plusargs: $reason"
  [ -n "$first" ] || first="$plusargs: $reason"
done <"$runs"

if [ "$count" -eq 0 ]; then
  echo "CHECK $name FAIL: no runs in $runs"
  exit 1
fi
if [ -n "$first" ]; then
  echo "CHECK $name FAIL: $first"
  exit 1
fi
echo "CHECK $name PASS"
