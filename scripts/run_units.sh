#!/bin/bash
# Run every unit testbench and total the results
cd "$(dirname "$0")/.." || exit 1
passed=0
failed=0
failures=()
for script in tb/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  echo "=== unit $unit"
  if bash "$script"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$unit")
  fi
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "units: no unit testbench found"
  exit 1
fi
echo "units failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
