#!/bin/bash
# Release summary
set -u
cd "$(dirname "$0")/../.."
results=build/release/results
expected="$*"

echo ""
echo "| item | result | seconds | log |"
echo "|---|---|---|---|"
failed=0
passed=0
for name in $expected; do
  line=$(awk -v name="$name" '$1 == name' "$results" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    echo "| $name | not run | - | - |"
    failed=$((failed + 1))
    continue
  fi
  set -- $line
  echo "| $1 | $2 | $3 | $4 |"
  if [ "$2" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
