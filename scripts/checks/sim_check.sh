#!/usr/bin/env bash
# usage: sim_check.sh NAME LOG COMMAND...
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

"$@" >"$log" 2>&1
status=$?

grep -v -e "^CHECK " -e "warning:" "$log" | tail -n 40
verdict=$(grep "^CHECK $name " "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$verdict" = "CHECK $name PASS" ]; then
  echo "$verdict"
  exit 0
fi
if [ -n "$verdict" ] && [ "$verdict" != "CHECK $name PASS" ]; then
  echo "$verdict"
else
  echo "CHECK $name FAIL: simulator exited with $status without a verdict (see $log)"
fi
exit 1
