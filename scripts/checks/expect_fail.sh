#!/usr/bin/env bash
# usage: expect_fail.sh CASES LOG_DIR
# Each line of CASES is NAME|MAKE ARGUMENTS|TEXT. A case passes when its
# check fails and the reason contains TEXT. NAME is the check's own name,
# or CHECK/VARIANT for a further bad input of the same check.
set -u
cases=$1
logs=$2
mkdir -p "$logs"
passed=0
failed=0

printf '%-18s %-8s %s\n' check result reason
while IFS='|' read -r name arguments expected; do
  case "$name" in ''|'#'*) continue ;; esac
  check=${name%%/*}
  label=${name//\//-}
  log="$logs/$label.log"
  # shellcheck disable=SC2086
  ${MAKE:-make} --no-print-directory $arguments CHECK_DIR="$logs/$label" >"$log" 2>&1 </dev/null
  status=$?
  verdict=$(grep "^CHECK " "$log" | tail -n 1)
  if [ "$status" -ne 0 ] && [[ "$verdict" == "CHECK $check FAIL: "* ]] && [[ "$verdict" == *"$expected"* ]]; then
    result=failed
    passed=$((passed + 1))
  else
    result=WRONG
    failed=$((failed + 1))
    [ -n "$verdict" ] || verdict="exit $status without a verdict (see $log)"
  fi
  printf '%-18s %-8s %s\n' "$name" "$result" "${verdict#CHECK $check }"
done <"$cases"

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
