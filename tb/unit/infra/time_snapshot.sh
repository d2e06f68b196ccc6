#!/bin/bash
# Local time snapshot tests
cd "$(dirname "$0")/../../.." || exit 1
build=${1:-build/unit/infra}/time_snapshot
mkdir -p "$build"
flags=(--binary --timing --timescale 1ps/1ps -Itb/unit/common -Wno-fatal -Wno-lint -Wno-style --top-module tb_time_snapshot)
passed=0
failed=0

# Build and run the testbench on one copy of the snapshot
run() {
  local name=$1 source=$2
  echo "tb_time_snapshot: building $name"
  if ! verilator "${flags[@]}" -Mdir "$build/$name" -o sim rtl/common/gmd_sync.sv "$source" \
      tb/unit/infra/tb_time_snapshot.sv > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    return 1
  fi
  echo "tb_time_snapshot: running $name"
  timeout 300 "$build/$name/sim" > "$build/$name.log" 2>&1
}

if run sim rtl/infra/gmd_time_snapshot.sv; then
  grep -E '^(pass|FAIL|  )' "$build/sim.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log")
  if [ -n "$line" ]; then
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  else
    echo "FAIL tb_time_snapshot left no result line"
    failed=$((failed + 1))
  fi
else
  echo "FAIL tb_time_snapshot build"
  failed=$((failed + 1))
fi

# Plant a stale count that never runs out, which the stale check must catch
mkdir -p "$build/planted"
sed "s/end else if (age != \$bits(age)'(STALE_CYCLES)) begin/end else if (1'b1) begin/" \
  rtl/infra/gmd_time_snapshot.sv > "$build/planted/gmd_time_snapshot.sv"
if cmp -s rtl/infra/gmd_time_snapshot.sv "$build/planted/gmd_time_snapshot.sv"; then
  echo "FAIL planted stale fault did not apply"
  failed=$((failed + 1))
elif run planted "$build/planted/gmd_time_snapshot.sv" && grep -q '^FAIL invalid once tx_clk stops$' "$build/planted.log"; then
  echo "pass planted fault caught: a snapshot that never goes stale"
  passed=$((passed + 1))
else
  echo "FAIL planted fault not caught: a snapshot that never goes stale"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
