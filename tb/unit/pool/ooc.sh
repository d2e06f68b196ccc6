#!/bin/bash
# Pool and gap-timer out-of-context timing
cd "$(dirname "$0")/../../.." || exit 1
build=build/ooc/pool
mkdir -p "$build"
# SEEDS and JOBS pick the seeds and how many place-and-route runs go at once
read -r -a seeds <<< "${SEEDS:-1 2 3 4}"
jobs=${JOBS:-3}
# UNITS picks the units to time, both by default
read -r -a units <<< "${UNITS:-gmd_pool gmd_gap_timer}"
failed=0
passed=0

# Synthesize each unit and check its EBR count
synthesize() {
  local top=$1 ebrs=$2
  shift 2
  echo "synthesizing $top"
  if ! yosys -p "read_slang $* --top $top; synth_ecp5 -nowidelut -top $top -json $build/$top.json; stat" \
      > "$build/synth_$top.log" 2>&1; then
    tail -20 "$build/synth_$top.log"
    echo "FAIL $top synthesis"
    failed=$((failed + 1))
    return 1
  fi
  sed -n "/=== $top ===/,\$p" "$build/synth_$top.log" |
    grep -E '^ +[0-9]+ +(DP16KD|LUT4|CCU2C|TRELLIS_FF)$' | sort -u
  local found
  found=$(sed -n "/=== $top ===/,\$p" "$build/synth_$top.log" | grep -oP '^ +\K[0-9]+(?= +DP16KD$)' | tail -1)
  if [ "${found:-0}" -ne "$ebrs" ]; then
    echo "FAIL $top uses ${found:-no} DP16KD, expected $ebrs"
    failed=$((failed + 1))
  else
    echo "PASS $top uses $ebrs DP16KD"
    passed=$((passed + 1))
  fi
}

for top in "${units[@]}"; do
  case $top in
    gmd_pool) synthesize gmd_pool 42 rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv \
      rtl/pool/gmd_walker.sv rtl/pool/gmd_pool.sv ;;
    gmd_gap_timer) synthesize gmd_gap_timer 6 rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_gap_timer.sv ;;
    *) echo "FAIL unknown unit $top"; failed=$((failed + 1)) ;;
  esac
done

# Place and route every seed, a third above the 90 MHz state clock
for top in "${units[@]}"; do
  [ -f "$build/$top.json" ] || continue
  for seed in "${seeds[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "placing and routing $top seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static \
      --seed "$seed" --json "$build/$top.json" --report "$build/report_${top}_$seed.json" \
      > "$build/pnr_${top}_$seed.log" 2>&1 &
  done
done
wait

# Summarize from the routed figure, failing on a missing one as on a missed target
printf '%-14s %-6s %-10s %s\n' unit seed MHz result
for top in "${units[@]}"; do
  for seed in "${seeds[@]}"; do
    log=$build/pnr_${top}_$seed.log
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
    printf '%-14s %-6s %-10s %s\n' "$top" "$seed" "${mhz:--}" "$result"
  done
done
for top in "${units[@]}"; do
  grep -hE "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$build/pnr_${top}_1.log" 2>/dev/null | sed "s/^Info: */$top: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
