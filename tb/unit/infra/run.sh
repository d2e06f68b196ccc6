#!/bin/sh
# Infrastructure unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/unit/infra
mkdir -p "$BUILD"
cd "$ROOT"

COMMON="rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv"
INFRA="rtl/infra/gmd_config_pkg.sv rtl/infra/gmd_clocks.sv rtl/infra/gmd_resets.sv rtl/infra/gmd_word_link.sv
  rtl/infra/gmd_spi_slave.sv rtl/infra/gmd_mdio.sv rtl/infra/gmd_regfile.sv rtl/infra/gmd_host.sv
  rtl/infra/gmd_counter_bank.sv rtl/infra/gmd_timebase.sv rtl/infra/gmd_time_snapshot.sv
  rtl/infra/gmd_us_counter.sv"
MODELS=tb/sim/ecp5_models.sv

passed=0
failed=0

# Add the closing counts of one run, or one failure when it has none
tally() {
  name=$1
  output=$2
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$output" | tail -n 1)
  if [ -z "$line" ]; then
    echo "$name: no result line, counted as a failure"
    failed=$((failed + 1))
    return
  fi
  echo "$name: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# Lint every infrastructure top and the models
echo "lint: verilator -Wall"
: > "$BUILD/lint.out"
lint_clean=yes
for top in gmd_host gmd_timebase gmd_clocks gmd_resets gmd_time_snapshot gmd_counter_bank gmd_us_counter; do
  if ! verilator --lint-only -Wall --timing --timescale 1ns/1ps $COMMON $MODELS $INFRA \
       --top-module "$top" >> "$BUILD/lint.out" 2>&1; then
    lint_clean=no
  fi
done
if [ "$lint_clean" = yes ]; then
  echo "lint: clean"
  passed=$((passed + 1))
else
  grep -E '%(Warning|Error)' "$BUILD/lint.out" | head -n 20
  echo "lint: failed"
  failed=$((failed + 1))
fi

# Build and run each Verilator testbench
for bench in tb_ecp5_models tb_timebase tb_host; do
  echo "$bench: building"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
       -Mdir "$BUILD/$bench" -o sim $COMMON $MODELS $INFRA "tb/unit/infra/$bench.sv" \
       > "$BUILD/$bench.build.out" 2>&1; then
    tail -n 20 "$BUILD/$bench.build.out"
    echo "$bench: build failed"
    failed=$((failed + 1))
    continue
  fi
  echo "$bench: running"
  timeout 600 "$BUILD/$bench/sim" | tee "$BUILD/$bench.out" | grep -E '^(FAIL|pass|[a-z]+:)'
  tally "$bench" "$BUILD/$bench.out"
done

bash tb/unit/common/directed.sh "$BUILD" tb_time_snapshot rtl/infra/gmd_time_snapshot.sv \
  "s/end else if (age != \$bits(age)'(STALE_CYCLES)) begin/end else if (1'b1) begin/" 'FAIL invalid once tx_clk stops' \
  rtl/common/gmd_sync.sv rtl/infra/gmd_time_snapshot.sv tb/unit/infra/tb_time_snapshot.sv > "$BUILD/time_snapshot.out" 2>&1; \
  grep -E '^(FAIL|pass planted|tb_time_snapshot:)' "$BUILD/time_snapshot.out"; tally tb_time_snapshot "$BUILD/time_snapshot.out"

# Run every testbench again in Icarus, four-state
for bench in tb_ecp5_models tb_timebase tb_host; do
  echo "$bench (icarus): building"
  if ! iverilog -g2012 -o "$BUILD/$bench.vvp" $COMMON $MODELS $INFRA "tb/unit/infra/$bench.sv" \
       > "$BUILD/$bench.icarus.build.out" 2>&1; then
    grep -v sorry "$BUILD/$bench.icarus.build.out" | head -n 20
    echo "$bench (icarus): build failed"
    failed=$((failed + 1))
    continue
  fi
  echo "$bench (icarus): running"
  timeout 900 vvp -n "$BUILD/$bench.vvp" > "$BUILD/$bench.icarus.out" 2>&1
  grep -E '^FAIL' "$BUILD/$bench.icarus.out"
  tally "$bench (icarus)" "$BUILD/$bench.icarus.out"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
