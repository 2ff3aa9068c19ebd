#!/usr/bin/env bash
# Runs sign-off on the final layout, then our own checks. A miss of our own
# stands in signoff/pending under its check's name, a key without a colon,
# which sign-off leaves to the project.
set -uo pipefail
cd "$(dirname "$0")/.."

RUN=${RUN:-flow}
OUT=build/signoff/sounder
PENDING=signoff/pending
mkdir -p build/own

# VIEWS
# The hand-off views are built from the final layout first, so that
# sign-off compares the committed ones with them.
make --no-print-directory RUN_DIR="build/$RUN" views > build/own/views.log 2>&1 \
  || { echo "signoff.sh: make views failed (see build/own/views.log)"; tail -n 20 build/own/views.log; }

# SIGN-OFF
# OWN_ONLY=1 takes the verdict of the last run and repeats our own checks.
# SIGNOFF_ARGS=--record writes runs/signoff.csv.
if [ "${OWN_ONLY:-0}" != 1 ]; then
  signoff run signoff/sounder.toml -D run="$RUN" --out "$OUT" -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_ARGS:-} \
    | tee build/own/signoff.log
fi
verdict=$(tail -n 1 build/own/signoff.log)

# OWN CHECKS
# Those that time the layout read the database and the SPEF of each corner
# that sign-off extracted into $OUT.
passed=0
open=0
failed=0

listed() {
  [ -f "$PENDING" ] && grep -q -E "^$1[[:space:]]" "$PENDING"
}

own() {
  local name=$1
  shift
  local log=build/own/$name.log
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "own: PASS $name"
  elif listed "$name"; then
    open=$((open + 1))
    echo "own: OPEN $name (in $PENDING), last lines of $log:"
    tail -n 8 "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    echo "own: FAIL $name, last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

checks=(
  "check_cells check-cells-final"
  "check_floorplan check-floorplan-routed"
  "check_wires check-wires"
  "cts_slew cts-slew"
  "clock_skew clock-skew"
  "sram_hold sram-hold"
  "stage_margins stage-margins"
  "correlation check-rc"
  "scan_flush scan-flush"
  "xcheck xcheck"
  "xcheck_netlist xcheck-netlist"
  "check_views check-views VIEWS_CHECKED=build/views"
)
for entry in "${checks[@]}"; do
  set -- $entry
  name=$1
  shift
  own "$name" make --no-print-directory RUN_DIR="build/$RUN" SIGNOFF_DIR="$OUT" "$@"
done

# Each of our own checks is also shown failing on its bad input.
for target in cts-slew-bad check-floorplan-routed-bad check-wires-bad clock-skew-bad sram-hold-bad stage-margins-bad \
    check-rc-bad scan-flush-bad xcheck-bad xcheck-netlist-bad check-views-bad; do
  own "${target//-/_}" make --no-print-directory RUN_DIR="build/$RUN" SIGNOFF_DIR="$OUT" VIEWS_CHECKED=build/views \
    "$target"
done

# VERDICT
# A listed miss of our own keeps the run open and an unlisted one fails it,
# whatever sign-off said.
echo "$verdict"
echo "own checks: $passed passed, $open open, $failed failed"
case $verdict in
  "SIGNOFF PASS"*) [ $failed -eq 0 ] ;;
  "SIGNOFF OPEN"*) [ $failed -eq 0 ] ;;
  *) false ;;
esac
