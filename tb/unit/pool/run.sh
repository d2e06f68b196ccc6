#!/usr/bin/env bash
# Pool, gap-timer and SECDED unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# GMD_RTL points the tests at another copy of the RTL tree
rtl_root=${GMD_RTL:-$root/rtl}
# POOL_BUILD moves the build folder, so a copy can run beside CI
build=${POOL_BUILD:-$root/build/unit/pool}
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

# Check that a tool exists before anything else
for tool in verilator make c++; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

rtl=(
  "$rtl_root/gmd_pkg.sv"
  "$rtl_root/pool/gmd_pool_pkg.sv"
  "$rtl_root/pool/gmd_secded.sv"
  "$rtl_root/pool/gmd_walker.sv"
  "$rtl_root/pool/gmd_pool.sv"
  "$rtl_root/pool/gmd_gap_timer.sv"
)

# POOL_TESTS runs the named tests only, for a planted fault that names them
all_tests="lint tb_pool_x tb_secded tb_pool tb_gap_timer tb_pool_full tb_pool_sweep tb_walker"
tests=${POOL_TESTS:-$all_tests}
wanted() { [[ " $tests " == *" $1 "* ]]; }
for test in $tests; do
  [[ " $all_tests " == *" $test "* ]] || record 1 "unknown test $test"
done

# Lint the units
wanted lint && for top in gmd_secded gmd_walker gmd_pool gmd_gap_timer; do
  echo "lint $top"
  verilator --lint-only --top-module "$top" "${rtl[@]}" > "$build/lint_$top.log" 2>&1
  status=$?
  [ $status -ne 0 ] && cat "$build/lint_$top.log"
  record $status "lint $top"
done

# Run the four-state reset check under Icarus
if wanted tb_pool_x; then
  echo "build tb_pool_x"
  if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    record 1 "tb_pool_x (Icarus missing)"
  elif ! iverilog -g2012 -o "$build/tb_pool_x.vvp" "${rtl[@]}" "$root/tb/unit/pool/tb_pool_x.sv" \
      > "$build/tb_pool_x.build.log" 2>&1; then
    tail -20 "$build/tb_pool_x.build.log"
    record 1 "tb_pool_x build"
  else
    echo "run tb_pool_x"
    timeout 300 vvp -n "$build/tb_pool_x.vvp" | tee "$build/tb_pool_x.log"
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ] && grep -q "^RESULT PASS tb_pool_x" "$build/tb_pool_x.log"; then
      record 0 "tb_pool_x"
    else
      record 1 "tb_pool_x"
    fi
  fi
fi

# Build and run each testbench
for test in tb_secded tb_pool tb_gap_timer; do
  wanted "$test" || continue
  echo "build $test"
  if ! verilator --binary --timescale 1ns/1ps -I"$root/tb/unit/pool" --top-module "$test" -Mdir "$build/$test" \
      -o "$test" "${rtl[@]}" "$root/tb/unit/pool/$test.sv" > "$build/$test.build.log" 2>&1; then
    tail -20 "$build/$test.build.log"
    record 1 "$test build"
    continue
  fi

  echo "run $test"
  timeout 300 "$build/$test/$test" | tee "$build/$test.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^RESULT PASS $test" "$build/$test.log" \
      && ! grep -q "^RESULT FAIL" "$build/$test.log"; then
    record 0 "$test"
  else
    record 1 "$test"
  fi
done

# Run a directed testbench with its planted fault
directed() {
  local test=$1 target=$2 edit=$3 expected=$4
  wanted "$test" || return 0
  bash "$root/tb/unit/common/directed.sh" "$build" "$test" "$target" "$edit" "$expected" \
    rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv rtl/pool/gmd_walker.sv rtl/pool/gmd_pool.sv \
    "tb/unit/pool/$test.sv"
  record $? "$test"
}

directed tb_pool_full rtl/pool/gmd_pool.sv \
  's/if (cmd_op == POOL_INSERT \&\& !pool_full) begin/if (cmd_op == POOL_INSERT) begin/' \
  'FAIL insert into an empty list while full: refused'

directed tb_pool_sweep rtl/pool/gmd_pool.sv \
  's/ \&\& entry.stamp != sweep_stamp \&\& entry.stamp != stamp_now//' 'FAIL pool holds exactly the live records'

# The walker sends a run's records without the DEFERRED flag in the planted copy
directed tb_walker rtl/pool/gmd_walker.sv \
  "s/sent.flags\[FLAG_DEFERRED\] = 1'b1;/sent.flags = sent.flags;/" 'FAIL walks of each kind match the reference'

# The walker reports each completion with E one past its run in the planted copy
bash "$root/tb/unit/common/directed.sh" "$build" tb_pool_walk_spec rtl/pool/gmd_walker.sv \
  "s/done_seq.expected <= expected\[done_pick\];/done_seq.expected <= expected[done_pick] + 1'b1;/" \
  'FAIL every walk completed with its list empty and E after its run' \
  rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv rtl/pool/gmd_walker.sv rtl/pool/gmd_pool.sv \
  tb/unit/pool/tb_pool_walk_spec.sv; record $? "tb_pool_walk_spec"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
