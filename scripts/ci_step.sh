#!/usr/bin/env bash
# usage: ci_step.sh [--listed KEY] NAME COMMAND...
# Runs COMMAND with its output in CI_LOGS/NAME.log and prints one line with
# its wall time and the resident size of its largest process. A failure also
# prints the end of the log. With --listed, a failure passes while
# signoff/pending has a row under KEY, and its verdict is still printed.
set -u
listed=
if [ "${1:-}" = --listed ]; then
  listed=$2
  shift 2
fi
name=$1
shift
logs=${CI_LOGS:-build/ci/logs}
mkdir -p "$logs"
log=$logs/$name.log
usage=$logs/$name.time

if [ ! -x /usr/bin/time ]; then
  echo "ci: $name cannot run: /usr/bin/time is missing" | tee "$log"
  exit 1
fi

# under make -n only sub-makes get here, and they print what they would run
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [[ $flags == *n* ]]; then
  "$@" >"$log" 2>&1 </dev/null
  status=$?
  echo "ci: $name dry run (exit $status), commands in $log"
  exit "$status"
fi

/usr/bin/time -f '%e %M' -o "$usage" "$@" >"$log" 2>&1 </dev/null
status=$?

# the last line of the time file holds the figures, after any line on the exit
read -r seconds kilobytes < <(tail -n 1 "$usage")
figures=$(awk -v s="${seconds:-0}" -v k="${kilobytes:-0}" \
  'BEGIN { printf "%5.1f min  %5.1f GB", s / 60, k / 1048576 }')

if [ "$status" -eq 0 ]; then
  verdict=passed
elif [ -n "$listed" ] && grep -q "^$listed " signoff/pending; then
  verdict=listed
else
  verdict=FAILED
fi
line=$(printf 'ci: %-24s %-7s %s' "$name" "$verdict" "$figures")
echo "$line" >>"$logs/steps.txt"

case $verdict in
  passed)
    echo "$line"
    ;;
  listed)
    echo "$line  (exit $status, listed in signoff/pending as $listed)"
    grep "^CHECK " "$log" | tail -n 5
    ;;
  FAILED)
    echo "$line  (exit $status), end of $log:"
    tail -n 60 "$log" | sed 's/^/  | /'
    exit 1
    ;;
esac
