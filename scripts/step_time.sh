#!/bin/sh
# usage: step_time.sh LOG STEP COMMAND...
# The peak memory is GNU time's maximum resident set size, that of the largest process in the step.
log=$1
step=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date -u +%Y-%m-%dT%H:%M:%SZ)
usage=$(mktemp)
status=0
/usr/bin/time -o "$usage" -f "%e %M" "$@" || status=$?
seconds=$(tail -n 1 "$usage" | cut -d ' ' -f 1)
peak_kb=$(tail -n 1 "$usage" | cut -d ' ' -f 2)
rm -f "$usage"
printf '%s,%s,%s,%s,%s\n' "$step" "$start" "$seconds" "$peak_kb" "$status" >> "$log"
exit $status
