#!/bin/bash
# Engine rate in a top-level session
cd "$(dirname "$0")/../../.." || exit 1
plant=0
build=build/unit/engine/rates
binary=
while [ $# -gt 0 ]; do
  case "$1" in
    --plant) plant=1; shift ;;
    --build) build=$2; shift 2 ;;
    --binary) binary=$2; shift 2 ;;
    *) break ;;
  esac
done
session=${1:-rates_burst}
[ "$plant" -eq 1 ] && build=$build-plant
folder=$PWD/$build/$session
export PYTHONPATH=$PWD/model
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# Judge each session by its own targets
case "$session" in
  rates_sustained) targets="--total-rate 8e6 --max-held-percent 1.0" ;;
  rates_burst) targets="--total-rate 8e6 --line-rate 2.9e6 --lines 0,1 --max-held-percent 1.0" ;;
  rates_full|rates_snapshot) targets="--total-rate 8e6 --engine-rate 8e6 --backlog-limit 928" ;;
  *) targets="--max-held-percent 1.0" ;;
esac
[ "$plant" -eq 1 ] && targets="--max-held-percent 1.0"

# Generate and predict the session
echo "generating $session in $folder"
rm -rf "$folder"
mkdir -p "$folder"
if ! python3 -m gmd_model gen "$session" --out "$folder" --no-predict > "$folder/gen.log" 2>&1 ||
   ! python3 -m gmd_model predict "$folder" > "$folder/predict.log" 2>&1; then
  tail -5 "$folder/gen.log" "$folder/predict.log"
  result 1 "session generation"
  finish
fi
grep -E '^gen: [0-9]+ (venue messages|slots)' "$folder/gen.log"
mkdir -p "$folder/captured"

# Build the session testbench with the probe bound into the engine
engine=rtl/engine/gmd_engine.sv
# Plant a ring that takes one operation at a time, which the hold check must catch
if [ "$plant" -eq 1 ]; then
  mkdir -p "$build/mutant"
  sed "s/+ (INDEX_BITS + 2)'(2) <= (INDEX_BITS + 2)'(ENTRIES)/+ (INDEX_BITS + 2)'(7) <= (INDEX_BITS + 2)'(ENTRIES)/" \
    "$engine" > "$build/mutant/gmd_engine.sv"
  if cmp -s "$engine" "$build/mutant/gmd_engine.sv"; then
    result 1 "planted ring limit applies"
    finish
  fi
  engine=$build/mutant/gmd_engine.sv
fi
if [ -n "$binary" ]; then
  echo "using the session testbench $binary"
  [ -x "$binary" ]
  result $? "testbench $binary present"
  [ -x "$binary" ] || finish
fi
sources=$(sh scripts/rtl_files.sh | sed "s|^rtl/engine/gmd_engine.sv\$|$engine|")
sources="$sources $(ls tb/sim/*.sv | sort) $(ls tb/top/*.sv | sort) tb/unit/engine/rate_probe.sv"
[ -z "$binary" ] && echo "building the session testbench with the rate probe in $build/obj"
# shellcheck disable=SC2086
if [ -z "$binary" ] && ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -CFLAGS -O2 --top-module tb_top -GSWEEP_BEATS=65536 -Mdir "$build/obj" -o tb_top -j 3 $sources \
    -Wwarn-IMPLICIT > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  result 1 "testbench build"
  finish
fi
# A bound name that the engine lacks would become an implicit net that reads 0
if [ -z "$binary" ] && grep -q 'IMPLICIT' "$build/build.log"; then
  grep -m 5 'IMPLICIT' "$build/build.log"
  result 1 "every probe signal is bound to a net of the design"
  finish
fi

# Simulate, printing the progress lines
echo "simulating $session"
counters=$build/counters.list
python3 - "$counters" <<'EOF'
import sys
sys.path.insert(0, "scripts")
import run_sessions
run_sessions.write_counter_list(sys.argv[1])
EOF
[ -s "$counters" ] || { result 1 "counter list"; finish; }
timeout 3000 stdbuf -oL "${binary:-$build/obj/tb_top}" "+session=$folder" "+counters=$PWD/$counters" +sram_zero \
  "+engine_trace=$folder/engine.trace" \
  2>&1 | tee "$folder/sim.log" | grep --line-buffered -E '^tb: [0-9.]+ us: frames|^tb: session complete|^sram model'
grep -q '^tb: session complete.* 0 testbench errors$' "$folder/sim.log"
result $? "session $session completes without testbench errors"

# Compare every shard with the reference model, and check the invariants
python3 -m gmd_model compare "$folder" > "$folder/compare.log" 2>&1
grep -E '^compare: [0-9]+ records' "$folder/compare.log"
grep -q '^compare: PASS$' "$folder/compare.log"
result $? "shards match the reference model"
python3 -m gmd_model check "$folder" > "$folder/check.log" 2>&1
check_status=$?
grep -E '^check: .*violations$|^check: (PASS|FAIL)$' "$folder/check.log"
[ "$check_status" -eq 0 ]
result $? "invariants hold"

# Judge rates, backlog, drain and latency from the pins, the probe and the trace
grep '^probe:' "$folder/sim.log" | grep -v 'every 10 us'
# shellcheck disable=SC2086
python3 scripts/release/rates.py "$folder" $targets > "$folder/rates.log" 2>&1
rates_status=$?
grep -v '^rates: .*: PASS$' "$folder/rates.log" | grep -v -e '^|' -e '^probe:' | tail -20
if [ "$plant" -eq 1 ]; then
  grep -E 'engine held the merger' "$folder/rates.log"
  grep -q 'engine held the merger.*: FAIL' "$folder/rates.log"
  result $? "hold check catches an engine limited to one operation"
else
  [ "$rates_status" -eq 0 ]
  result $? "rates, backlog, drain and latency ($folder/rates.log)"
fi
finish
