#!/bin/bash
# State engine out-of-context timing
cd "$(dirname "$0")/../../.." || exit 1
build=build/ooc/engine
mkdir -p "$build"
seeds=(1 2 3 4)
sources=(rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv rtl/pool/gmd_walker.sv rtl/pool/gmd_pool.sv
         rtl/pool/gmd_gap_timer.sv rtl/engine/gmd_shard_table.sv rtl/engine/gmd_engine.sv)
passed=0
failed=0

# Synthesize with the pool, walker and timers inside, 62 EBRs in all
echo "synthesizing gmd_engine"
if ! yosys -p "read_slang ${sources[*]} --top gmd_engine; synth_ecp5 -nowidelut -top gmd_engine -json $build/gmd_engine.json; stat" \
    > "$build/synth.log" 2>&1; then
  tail -20 "$build/synth.log"
  echo "FAIL gmd_engine synthesis"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -n '/=== gmd_engine ===/,$p' "$build/synth.log" | grep -E '^ +[0-9]+ +(DP16KD|LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4)$' | sort -u
ebrs=$(sed -n '/=== gmd_engine ===/,$p' "$build/synth.log" | grep -oP '^ +\K[0-9]+(?= +DP16KD$)' | tail -1)
if [ "${ebrs:-0}" -ne 62 ]; then
  echo "FAIL gmd_engine uses ${ebrs:-no} DP16KD, expected 8 for the shard table, 42 for the pool and 12 for the timers"
  failed=$((failed + 1))
else
  echo "PASS gmd_engine uses 62 DP16KD"
  passed=$((passed + 1))
fi

# Place and route every seed, three at a time, a third above the 90 MHz state clock
for seed in "${seeds[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  echo "placing and routing seed $seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static \
    --seed "$seed" --json "$build/gmd_engine.json" --report "$build/report_$seed.json" \
    > "$build/pnr_$seed.log" 2>&1 &
done
wait

# Summarize from the routed figure, failing on a missing one as on a missed target
printf '%-6s %-10s %s\n' seed MHz result
for seed in "${seeds[@]}"; do
  log=$build/pnr_$seed.log
  line=$(grep "Max frequency for clock 'clk'" "$log" 2>/dev/null | tail -1)
  mhz=$(echo "$line" | grep -oP "'clk': \K[0-9.]+")
  if [ -z "$mhz" ]; then
    result="no timing report"
    failed=$((failed + 1))
  elif echo "$line" | grep -q "PASS at"; then
    result=pass
    passed=$((passed + 1))
  else
    result=fail
    failed=$((failed + 1))
  fi
  printf '%-6s %-10s %s\n' "$seed" "${mhz:--}" "$result"
done
grep -hE "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" "$build/pnr_1.log" 2>/dev/null | sed 's/^Info: *//'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
