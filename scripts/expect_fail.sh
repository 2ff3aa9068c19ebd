#!/bin/bash
name=$1
shift
patterns=()
while [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
shift

log=$(mktemp)
if "$@" >"$log" 2>&1; then
  echo "$name: passed on a bad input" >&2
  exit 1
fi
status=0
for pattern in "${patterns[@]}"; do
  if ! grep -q -E -- "$pattern" "$log"; then
    echo "$name: no line matches '$pattern'" >&2
    status=1
  fi
done
grep -E "FAIL" "$log" | head -20
rm -f "$log"
[ $status -eq 0 ] && echo "$name: failed as expected"
exit $status
