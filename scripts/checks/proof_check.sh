#!/usr/bin/env bash
# usage: proof_check.sh NAME WORK_DIR SBY FILE.sby:TASK...
# A job passes only when the prover ends with PASS. A failed, undecided or
# timed-out proof fails the check, as does a job that cannot run.
set -u
name=$1
work=$2
sby=$3
shift 3
mkdir -p "$work"
first=""

if [ "$#" -eq 0 ]; then
  echo "CHECK $name FAIL: no proofs given"
  exit 1
fi
for job in "$@"; do
  file=${job%%:*}
  task=${job#*:}
  label="$(basename "$file" .sby) $task"
  dir="$work/$(basename "$file" .sby)_$task"
  log="$dir.log"
  start=$SECONDS
  "$sby" -f -d "$dir" "$file" "$task" >"$log" 2>&1 </dev/null
  status=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "PASS" ]; then
    echo "pass  $label ($((SECONDS - start)) s)"
    continue
  fi
  where=$(grep -m 1 -o "failed assertion .* at [^ ]*\( step [0-9]*\)\?" "$log" | sed 's/failed assertion [^ ]* at //')
  reason="${verdict:-exit $status without a verdict} (see $log)"
  [ -z "$where" ] || reason="${verdict:-exit $status}, assertion at $where"
  echo "FAIL  $label: $reason"
  [ -n "$first" ] || first="$label: $reason"
done

if [ -n "$first" ]; then
  echo "CHECK $name FAIL: $first"
  exit 1
fi
echo "CHECK $name PASS"
