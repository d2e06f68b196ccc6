#!/usr/bin/env bash
# Merger unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# GMD_RTL points the tests at another copy of the RTL tree
rtl_root=${GMD_RTL:-$root/rtl}
build="$root/build/unit/merge"
mkdir -p "$build"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# Check that the tools exist before anything else
for tool in verilator make c++; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

rtl=(
  "$rtl_root/gmd_pkg.sv"
  "$rtl_root/merge/gmd_merger.sv"
)

# Lint the unit
echo "lint gmd_merger"
verilator --lint-only --top-module gmd_merger "${rtl[@]}" > "$build/lint_gmd_merger.log" 2>&1
status=$?
[ $status -ne 0 ] && cat "$build/lint_gmd_merger.log"
record $status "lint gmd_merger"

# Run the four-state reset check under Icarus
echo "build tb_merger_x"
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  record 1 "tb_merger_x (Icarus missing)"
elif ! iverilog -g2012 -o "$build/tb_merger_x.vvp" "${rtl[@]}" "$root/tb/unit/merge/tb_merger_x.sv" \
    > "$build/tb_merger_x.build.log" 2>&1; then
  tail -20 "$build/tb_merger_x.build.log"
  record 1 "tb_merger_x build"
else
  echo "run tb_merger_x"
  timeout 300 vvp -n "$build/tb_merger_x.vvp" | tee "$build/tb_merger_x.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^RESULT PASS tb_merger_x" "$build/tb_merger_x.log"; then
    record 0 "tb_merger_x"
  else
    record 1 "tb_merger_x"
  fi
fi

# Build and run the testbench
test=tb_merger
echo "build $test"
if verilator --binary --timescale 1ns/1ps --top-module "$test" -Mdir "$build/$test" -o "$test" \
    "${rtl[@]}" "$root/tb/unit/merge/$test.sv" > "$build/$test.build.log" 2>&1; then
  echo "run $test"
  timeout 300 "$build/$test/$test" | tee "$build/$test.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^RESULT PASS $test" "$build/$test.log" \
      && ! grep -q "^RESULT FAIL" "$build/$test.log"; then
    record 0 "$test"
  else
    record 1 "$test"
  fi
else
  tail -20 "$build/$test.build.log"
  record 1 "$test build"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
