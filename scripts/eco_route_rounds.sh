#!/bin/sh
# usage: eco_route_rounds.sh STEP_LOG STEP RESULTS_DIR LOG_DIR ROUNDS COMMAND...
# The incremental route of an ECO (flow/eco_route.tcl) in rounds. The router takes access points only
# for the pins of the nets it routes, and stops with DRT-1231 when a later iteration rips up a kept
# net through a pin without one. A round that stops so adds the pins that it names to
# RESULTS_DIR/eco_access_pins.txt, whose nets the next round routes from their guides too. A round
# that stops for any other cause, or names no pin that is not listed yet, ends the step with its
# status. Each round is timed on its own line of STEP_LOG (STEP_1, STEP_2, ...) and logs to
# LOG_DIR/5_2_route_N.log; COMMAND gets RUN_LOG_NAME_STEM and ECO_ACCESS_PINS appended. ECO_ACCESS_SEED,
# if set, names a list of such pins that the first round takes already.
step_log=$1
step=$2
results=$3
logs=$4
rounds=$5
shift 5
here=$(dirname "$0")
pins=$results/eco_access_pins.txt
rm -f "$pins"
touch "$pins"
# pins known from an earlier run on the same start (ECO_ACCESS_SEED), routed from the first round
if [ -n "$ECO_ACCESS_SEED" ]; then
  if [ ! -r "$ECO_ACCESS_SEED" ]; then
    echo "ECO route: ECO_ACCESS_SEED names $ECO_ACCESS_SEED, which cannot be read"
    exit 1
  fi
  grep -v '^#' "$ECO_ACCESS_SEED" | grep -v '^$' > "$pins"
  echo "ECO route: $(wc -l < "$pins") pins from $ECO_ACCESS_SEED"
fi
round=1
while [ "$round" -le "$rounds" ]; do
  if "$here/step_time.sh" "$step_log" "${step}_$round" "$@" RUN_LOG_NAME_STEM=5_2_route_$round ECO_ACCESS_PINS="$pins"; then
    echo "ECO route: round $round routed; pins added for access: $(wc -l < "$pins")"
    exit 0
  fi
  log=$logs/5_2_route_$round.log
  if [ ! -r "$log" ]; then
    echo "ECO route: round $round stopped and left no log $log"
    exit 1
  fi
  new=$(grep -o 'DRT-1231. Pin [^ ]* does' "$log" | cut -d ' ' -f 3 | sort -u | grep -vxF -f "$pins")
  if [ -z "$new" ]; then
    echo "ECO route: round $round stopped without a new pin lacking access points, see $log"
    exit 1
  fi
  echo "ECO route: round $round stopped on DRT-1231 at:"
  echo "$new"
  echo "$new" >> "$pins"
  round=$((round + 1))
done
echo "ECO route: all $rounds rounds stopped on DRT-1231"
exit 1
