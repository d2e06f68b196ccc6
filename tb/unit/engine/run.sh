#!/bin/bash
# State engine unit tests
cd "$(dirname "$0")/../../.." || exit 1
build=build/unit/engine
mkdir -p "$build/mutant"
sources=(rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv rtl/pool/gmd_pool.sv
         rtl/pool/gmd_gap_timer.sv rtl/engine/gmd_shard_table.sv rtl/engine/gmd_engine.sv
         rtl/engine/gmd_sram_phy.sv tb/sim/ecp5_models.sv tb/sim/gmd_sram_model.sv
         tb/unit/engine/tb_engine.sv)
flags=(--binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine)
passed=0
failed=0

# Record one result from a simulation log, expecting PASS or FAIL
check() {
  local name=$1 log=$2 want=${3:-PASS}
  if grep -q "^$want\$" "$log"; then
    [ "$want" = FAIL ] && grep -m 2 'FAIL' "$log"
    echo "pass  $name"
    passed=$((passed + 1))
  else
    grep -m 10 'FAIL' "$log"
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
}

echo "generating colliding keys"
python3 tb/unit/engine/keys.py "$build/keys.hex" || { echo "FAIL  key generation"; exit 1; }
key_file=-GKEY_FILE="\"$build/keys.hex\""

# Plant a forwarding fault: decided in-flight entries are ignored, so a
# burst reads a slot before the write of the operation ahead of it
sed 's/if (issue_match\[e\] && active\[e\]) begin/if (issue_match[e] \&\& active[e] \&\& !decided[e]) begin/' \
  rtl/engine/gmd_engine.sv > "$build/mutant/gmd_engine.sv"
mutant_sources=("${sources[@]/rtl\/engine\/gmd_engine.sv/$build/mutant/gmd_engine.sv}")
if cmp -s rtl/engine/gmd_engine.sv "$build/mutant/gmd_engine.sv"; then
  echo "FAIL  planted forwarding fault did not apply"
  failed=$((failed + 1))
fi

# Build the three simulations side by side
echo "building full sweep, short sweep and planted fault"
verilator "${flags[@]}" -Mdir "$build/full" -o sim "${sources[@]}" "$key_file" > "$build/full.build.log" 2>&1 &
full_build=$!
verilator "${flags[@]}" -Mdir "$build/short" -o sim "${sources[@]}" "$key_file" -GSWEEP_BEATS=4096 \
  > "$build/short.build.log" 2>&1 &
short_build=$!
verilator "${flags[@]}" -Mdir "$build/fault" -o sim "${mutant_sources[@]}" "$key_file" -GSWEEP_BEATS=4096 \
  > "$build/fault.build.log" 2>&1 &
fault_build=$!
built=()
for name in full short fault; do
  pid_name=${name}_build
  if wait "${!pid_name}"; then
    built+=("$name")
  else
    tail -20 "$build/$name.build.log"
    echo "FAIL  build $name"
    failed=$((failed + 1))
  fi
done
have() { [[ " ${built[*]} " == *" $1 "* ]]; }

# Short runs in the background while the full sweep shows its progress
if have short; then
  echo "running short sweep over a zeroed SRAM, SRAM clock 1 ns behind and planted fault in the background"
  timeout 600 "$build/short/sim" +sram_zero +verilator+seed+2 > "$build/short.log" 2>&1 &
  short_run=$!
  timeout 600 "$build/short/sim" +sram_zero +quick +sram_phase=1000 > "$build/phase.log" 2>&1 &
  phase_run=$!
fi
if have fault; then
  timeout 600 "$build/fault/sim" +sram_zero +quick > "$build/fault.log" 2>&1 &
  fault_run=$!
fi
if have full; then
  echo "running full sweep over random SRAM contents"
  timeout 600 stdbuf -oL "$build/full/sim" +verilator+seed+1 2>&1 | tee "$build/full.log" \
    | grep -E --line-buffered '^(phase|sweep|reset|latency|sram|pool in use|random|rate)'
  check "engine, full sweep over random SRAM contents" "$build/full.log"
fi
if have short; then
  wait "$short_run"
  grep -E '^(phase|latency)' "$build/short.log" | tail -3
  check "engine, short sweep over a zeroed SRAM" "$build/short.log"
  wait "$phase_run"
  if grep -q 'FAIL sram model' "$build/phase.log"; then
    check "pin timing check catches an SRAM clock 1 ns behind" "$build/phase.log" FAIL
  else
    echo "FAIL  pin timing check missed an SRAM clock 1 ns behind"
    failed=$((failed + 1))
  fi
fi
if have fault; then
  wait "$fault_run"
  check "scoreboard catches the planted forwarding fault" "$build/fault.log" FAIL
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
