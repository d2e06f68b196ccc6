#!/bin/bash
# Run every unit testbench side by side and total the results
cd "$(dirname "$0")/.." || exit 1
mkdir -p build/unit
scripts=(tb/unit/*/run.sh)
if [ ! -e "${scripts[0]}" ]; then
  echo "units: no unit testbench found"
  exit 1
fi

# start every testbench, each logging to its own file
declare -A pids
for script in "${scripts[@]}"; do
  unit=$(basename "$(dirname "$script")")
  echo "units: starting $unit"
  bash "$script" > "build/unit/$unit.out" 2>&1 &
  pids[$unit]=$!
done

# collect in order and show each log
passed=0
failed=0
failures=()
for script in "${scripts[@]}"; do
  unit=$(basename "$(dirname "$script")")
  if wait "${pids[$unit]}"; then
    status=passed
    passed=$((passed + 1))
  else
    status=FAILED
    failed=$((failed + 1))
    failures+=("$unit")
  fi
  echo "=== unit $unit: $status"
  tail -n 25 "build/unit/$unit.out"
done
echo "units failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
