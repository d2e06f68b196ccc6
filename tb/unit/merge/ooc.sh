#!/bin/bash
# Merger out-of-context timing
cd "$(dirname "$0")/../../.." || exit 1
build=build/ooc/merge
mkdir -p "$build"
seeds=(1 2 3 4)
failed=0
passed=0

# Synthesize
echo "synthesizing gmd_merger"
if ! yosys -p "read_slang rtl/gmd_pkg.sv rtl/merge/gmd_merger.sv --top gmd_merger; synth_ecp5 -nowidelut -top gmd_merger -json $build/gmd_merger.json; stat" \
    > "$build/synth.log" 2>&1; then
  tail -20 "$build/synth.log"
  echo "synthesis failed"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -n '/=== gmd_merger ===/,$p' "$build/synth.log" | grep -E '^ +[0-9]+ +(DP16KD|LUT4|CCU2C|TRELLIS_FF)$' | sort -u

# Place and route every seed side by side, a third above the 90 MHz state clock
for seed in "${seeds[@]}"; do
  echo "placing and routing seed $seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static \
    --seed "$seed" --json "$build/gmd_merger.json" --report "$build/report_$seed.json" \
    > "$build/pnr_$seed.log" 2>&1 &
done
wait

# Summarize from the routed figure, failing on a missing one as on a missed target
printf '%-6s %-10s %s\n' seed MHz result
for seed in "${seeds[@]}"; do
  line=$(grep "Max frequency for clock 'clk'" "$build/pnr_$seed.log" 2>/dev/null | tail -1)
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
grep -hE "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$build/pnr_1.log" 2>/dev/null | sed "s/^Info: *//"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
