#!/bin/bash
# Table fills through the RTL engine and through the hash alone
cd "$(dirname "$0")/../../.." || exit 1
build=${ENGINE_BUILD:-build/unit/engine-fill}
count=${FILL_COUNT:-200000}
mkdir -p "$build"
export PYTHONPATH=model
failed=0

echo "building the engine testbench with a short sweep"
verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_engine +incdir+tb/unit/engine -Mdir "$build/short" -o sim -GSWEEP_BEATS=4096 \
  rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv rtl/pool/gmd_walker.sv rtl/pool/gmd_pool.sv \
  rtl/pool/gmd_gap_timer.sv rtl/engine/gmd_shard_table.sv rtl/engine/gmd_engine.sv \
  rtl/engine/gmd_sram_phy.sv tb/sim/ecp5_models.sv tb/sim/gmd_sram_model.sv \
  tb/unit/engine/timer_tap.sv tb/unit/engine/tb_engine.sv > "$build/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$build/build.log"; echo "FAIL  build"; exit 1; }

# Fill the RTL with random and with consecutive instrument IDs, two at a time
for kind in random consecutive; do
  python3 tb/unit/engine/fill.py keys "$build/$kind.keys" --count "$count" --kind "$kind" --seed 1 || exit 1
  echo "running the $kind fill of $count keys"
  timeout 1800 "$build/short/sim" +sram_zero +test=fill +fill="$build/$kind.keys" +limit_ms=200 \
    +dump="$build/$kind" > "$build/$kind.log" 2>&1 &
done
wait

for kind in random consecutive; do
  grep -E '^(fill|latency|check)' "$build/$kind.log"
  if python3 tb/unit/engine/fill.py check "$build/$kind.keys" "$build/$kind" > "$build/$kind.check.log" 2>&1 \
     && grep -q '^check records PASS$' "$build/$kind.log"; then
    grep '^fill' "$build/$kind.check.log"
    echo "pass  $kind fill"
  else
    grep -m 8 '^fill' "$build/$kind.check.log"
    echo "FAIL  $kind fill"
    failed=$((failed + 1))
  fi
done

echo "fills through the hash alone, four of each kind"
python3 tb/unit/engine/fill.py survey --count "$count" --fills 4 || failed=$((failed + 1))

echo "$failed failed"
[ "$failed" -eq 0 ]
