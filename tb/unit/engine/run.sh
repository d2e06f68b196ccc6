#!/bin/bash
# State engine unit tests
cd "$(dirname "$0")/../../.." || exit 1
build=${ENGINE_BUILD:-build/unit/engine}
jobs=${ENGINE_JOBS:-3}
fill_count=${FILL_COUNT:-50000}
misses=tb/unit/engine/known_misses.txt
mkdir -p "$build"
sources=(rtl/gmd_pkg.sv rtl/pool/gmd_pool_pkg.sv rtl/pool/gmd_secded.sv rtl/pool/gmd_walker.sv rtl/pool/gmd_pool.sv
         rtl/pool/gmd_gap_timer.sv rtl/engine/gmd_shard_table.sv rtl/engine/gmd_engine.sv
         rtl/engine/gmd_sram_phy.sv tb/sim/ecp5_models.sv tb/sim/gmd_sram_model.sv
         tb/unit/engine/timer_tap.sv tb/unit/engine/tb_engine.sv)
flags=(--binary --timing --timescale 1ps/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine +incdir+tb/unit/engine)
export PYTHONPATH=model
passed=0
failed=0
missed=0

# ENGINE_TESTS runs the named simulations only, for a planted fault that
# names them
tests=${ENGINE_TESTS:-}
wanted() { [ -z "$tests" ] || [[ " $tests " == *" $1 "* ]]; }

# Judge one result against the listed misses, which must still fail
result() {
  local name=$1 outcome=$2 reason
  reason=$(awk -v name="$name" '$1 == name { $1 = ""; print substr($0, 2) }' "$misses")
  if [ "$outcome" = pass ] && [ -z "$reason" ]; then
    echo "pass  $name"
    passed=$((passed + 1))
  elif [ "$outcome" = pass ]; then
    echo "FAIL  $name passes but is listed in $misses"
    failed=$((failed + 1))
  elif [ -n "$reason" ]; then
    echo "miss  $name ($reason)"
    missed=$((missed + 1))
  else
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
}

# Require a planted fault's run to fail its check with the given message
caught() {
  local name=$1 run=$2 verdict=$3 message=$4
  wanted "$run" || return 0
  if grep -q "$verdict" "$build/$run.log" && grep -q "$message" "$build/$run.log" \
     && ! grep -q 'time-out' "$build/$run.log"; then
    grep -m 1 "$message" "$build/$run.log"
    result "$name" pass
  else
    result "$name" fail
  fi
}

# Read the checks of one simulation log, each "check NAME PASS|FAIL"
judge() {
  local run=$1 log=$2 check verdict
  wanted "$run" || return 0
  for check in records latency; do
    verdict=$(sed -n "s/^check $check \(PASS\|FAIL\)\$/\1/p" "$log")
    if [ "$verdict" = PASS ]; then
      result "$run/$check" pass
    else
      grep -m 5 "^FAIL" "$log" | grep -v "^FAIL latency" | head -3
      [ "$check" = latency ] && grep -m 3 "^FAIL latency" "$log"
      result "$run/$check" fail
    fi
  done
}

# Compare a run's accepted and released records with the Python reference model
model_compare() {
  local run=$1
  wanted "$run" || return 0
  if python3 -m gmd_model.engine_ref compare "$build/$run" > "$build/$run.model.log" 2>&1; then
    result "$run/model" pass
  else
    grep -m 4 'engine_ref:.*\(got\|want\|before\|cannot\|missing\)' "$build/$run.model.log"
    result "$run/model" fail
  fi
}

echo "generating colliding keys and $fill_count fill keys"
python3 tb/unit/engine/keys.py "$build/keys.hex" || { echo "FAIL  key generation"; exit 1; }
python3 tb/unit/engine/fill.py keys "$build/fill.keys" --count "$fill_count" --kind random --seed 1 \
  || { echo "FAIL  fill key generation"; exit 1; }
key_file=-GKEY_FILE="\"$build/keys.hex\""

# Plant a fault in a copy of the engine: NAME, what the fault breaks, a sed
# pattern and its replacement. A pattern that no longer matches fails the run.
planted=()
plant() {
  local name=$1 what=$2 pattern=$3 replacement=$4
  wanted "$name" || return 0
  sed "s/$pattern/$replacement/" rtl/engine/gmd_engine.sv > "$build/${name}_engine.sv"
  if cmp -s rtl/engine/gmd_engine.sv "$build/${name}_engine.sv"; then
    echo "FAIL  planting the $name fault: $what was not found in gmd_engine.sv"
    failed=$((failed + 1))
  else
    planted+=("$name")
  fi
}

# Design review P14: a slot kept past an unreadable tag is no longer looked
# up in the recent decisions, so a second scan that kept it recovers its key
# there too
plant kept_fault "the kept-slot lookup" \
  '(current_scan_end == SCAN_EMPTY || relocated) \&\& (slot_found || walk_taken)' \
  '(current_scan_end == SCAN_EMPTY \&\& !relocated) \&\& (slot_found || walk_taken)'

# Design review W3: a walk-open slot no longer counts as taken at the end of
# a scan
plant walk_open_fault "the walk-open slot compare" \
  "walk_taken <= walk_slot_hits != '0;" "walk_taken <= 1'b0;"

# Design review W4, case A: an insert that finds the pool full is discarded
# although a walk is open
plant pool_wait_fault "the pool-full wait" \
  "if (walk_open != '0) begin" "if (1'b0) begin"
wanted pool_wait_fault && sed -i "s/(pool_resp_status == POOL_FULL \&\& walk_open == '0)/(pool_resp_status == POOL_FULL)/" \
  "$build/pool_wait_fault_engine.sv"

# A held completion is replaced without sending the operations that read
# before it back to read again
plant stale_fault "the marking of operations to read again" \
  "stale\[e\] <= 1'b1;" "stale[e] <= 1'b0;"

# Pipeline model finding 4: a found slot that the recent decisions show
# under another key is decided on, so the found key writes over a key
# recovered into its slot
plant found_fault "the found-slot lookup" \
  ' || (current_scan_end == SCAN_FOUND \&\& (slot_found || walk_taken))' ''

# Pipeline model finding 3: a completion no longer hides the table entry of
# the decision that requested its walk, which holds the list from before
# the walk
plant hide_fault "the hiding of superseded table entries" \
  'history_hidden\[j\] = hide_valid \&\& history_valid\[j\]' 'history_hidden[j] = 1'"'"'b0 \&\& history_valid[j]'

# Build the full sweep, the short sweep and the planted faults, at most
# $jobs at a time. One fault reads SRAM data one cycle late, which needs no
# knowledge of the engine's internals and must corrupt every slot it reads.
if [ -n "$tests" ]; then
  echo "building for $tests"
else
  echo "building full sweep, short sweep and planted faults (SRAM_READ_LATENCY 7, ${planted[*]})"
fi
declare -A build_pid
start_build() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  verilator "${flags[@]}" -Mdir "$build/$name" -o sim "$@" "$key_file" > "$build/$name.build.log" 2>&1 &
  build_pid[$name]=$!
}
short_tests="snapshot_full tags fill rules forward latency refusal far lost snapshot phase offset snapshot_rows
             snapshot_lost kept flag_drop flag_drop_records run_stall snapshot_offset walks walk_cases
             unreadable_walk_slot stale_walk_entry flush_write_back found_slot pushes_insert drop_write_back
             walks_back_to_back update_during_run found hide list_cap_lowered"
all_tests="full fault kept_fault walk_open_fault pool_wait_fault stale_fault found_fault hide_fault unreadable_walk_slot_fault $short_tests"
short_wanted=false
for test in $short_tests; do
  wanted "$test" && short_wanted=true
done

# Match whole words, because short_tests spans several lines
for test in $tests; do
  known=false
  for name in $all_tests; do
    [ "$name" = "$test" ] && known=true
  done
  $known || { echo "FAIL  unknown test $test"; failed=$((failed + 1)); }
done
wanted full && start_build full "${sources[@]}"
$short_wanted && start_build short "${sources[@]}" -GSWEEP_BEATS=4096
wanted fault && start_build fault "${sources[@]}" -GSWEEP_BEATS=4096 -GSRAM_READ_LATENCY=7
for name in "${planted[@]}"; do
  start_build "$name" "${sources[@]/rtl\/engine\/gmd_engine.sv/$build/${name}_engine.sv}" -GSWEEP_BEATS=4096
done
built=()
for name in "${!build_pid[@]}"; do
  if wait "${build_pid[$name]}"; then
    built+=("$name")
  else
    grep -m 10 '%Error' "$build/$name.build.log"
    echo "FAIL  build $name"
    failed=$((failed + 1))
  fi
done
have() { [[ " ${built[*]} " == *" $1 "* ]]; }

# The model-checker cases of release 1.2, one run each, and the V2 case
murphi_runs=(unreadable_walk_slot stale_walk_entry flush_write_back found_slot pushes_insert drop_write_back
             walks_back_to_back update_during_run)

# Run every test, longest first, at most three at a time
simulate() {
  local name=$1 binary=$2
  shift 2
  wanted "$name" && have "$binary" || return
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "running $name"
  timeout 600 "$build/$binary/sim" "$@" > "$build/$name.log" 2>&1 &
}
simulate snapshot_full short +sram_zero +test=snapshot_full +dump="$build/snapshot_full"
simulate tags short +sram_zero +test=tags +dump="$build/tags"
simulate full full +verilator+seed+1 +test=rules +quick +dump="$build/full"
simulate fill short +sram_zero +test=fill +fill="$build/fill.keys" +dump="$build/fill"
simulate rules short +sram_zero +verilator+seed+2 +test=rules +dump="$build/rules"
simulate forward short +sram_zero +test=forward +dump="$build/forward"
simulate latency short +sram_zero +test=latency +dump="$build/latency"
simulate refusal short +sram_zero +test=refusal +dump="$build/refusal"
simulate far short +sram_zero +test=far +dump="$build/far"
simulate lost short +sram_zero +test=lost +dump="$build/lost"
simulate snapshot short +sram_zero +test=snapshot
simulate phase short +sram_zero +quick +sram_phase=1000
simulate offset short +sram_zero +test=latency +delay_offset=-1
simulate fault fault +sram_zero +quick
simulate snapshot_rows short +sram_zero +test=snapshot_rows +dump="$build/snapshot_rows"
simulate snapshot_lost short +sram_zero +test=snapshot_lost +dump="$build/snapshot_lost"
simulate kept short +sram_zero +test=kept +dump="$build/kept"
simulate flag_drop short +sram_zero +test=snapshot_rows +plant=flag_drop
simulate flag_drop_records short +sram_zero +test=snapshot_rows +plant=flag_drop +skip_flag_check
simulate run_stall short +sram_zero +test=snapshot_rows +plant=run_stall
simulate snapshot_offset short +sram_zero +test=snapshot_rows +delay_offset=1
simulate kept_fault kept_fault +sram_zero +test=kept
simulate walks short +sram_zero +test=walks +dump="$build/walks"
simulate walk_open_fault walk_open_fault +sram_zero +test=walks
simulate pool_wait_fault pool_wait_fault +sram_zero +test=walks
simulate stale_fault stale_fault +sram_zero +test=walks
simulate walk_cases short +sram_zero +test=walk_cases
for run in "${murphi_runs[@]}"; do
  simulate "$run" short +sram_zero +test="$run" +dump="$build/$run"
done
simulate unreadable_walk_slot_fault walk_open_fault +sram_zero +test=unreadable_walk_slot
simulate found short +sram_zero +test=found
simulate found_fault found_fault +sram_zero +test=found
simulate hide short +sram_zero +test=hide +dump="$build/hide"
simulate hide_fault hide_fault +sram_zero +test=hide
simulate list_cap_lowered short +sram_zero +test=list_cap_lowered +limit_ms=20 +dump="$build/list_cap_lowered"
wait

# Judge the short-sweep tests
if have short; then
  for run in rules fill latency forward refusal tags far lost snapshot snapshot_rows snapshot_lost snapshot_full kept \
             walks walk_cases found hide list_cap_lowered "${murphi_runs[@]}"; do
    wanted "$run" || continue
    grep -E '^(phase|fill|tags|latency|far|lost|snapshot|flags|walks?|found|hide|stale|unreadable|update|list cap)' "$build/$run.log" \
      | tail -4
    judge "$run" "$build/$run.log"
  done
  # Judge the runs with planted SRAM errors by their own scoreboard. The
  # operation file carries no planted errors, so the Python engine reference
  # cannot replay them.
  for run in rules latency forward refusal tags far snapshot_rows snapshot_full hide flush_write_back \
             walks_back_to_back stale_walk_entry pushes_insert update_during_run list_cap_lowered; do
    model_compare "$run"
  done
  if ! wanted fill; then
    :
  elif python3 tb/unit/engine/fill.py check "$build/fill.keys" "$build/fill" > "$build/fill.check.log" 2>&1; then
    grep '^fill:.*\(placed\|stored\)' "$build/fill.check.log"
    result fill/slots pass
  else
    grep -m 6 '^fill' "$build/fill.check.log"
    result fill/slots fail
  fi
  if ! wanted offset; then
    :
  elif grep -q '^check latency FAIL$' "$build/offset.log"; then
    grep -m 1 '^FAIL latency' "$build/offset.log"
    result "latency check catches a release delay one cycle off" pass
  else
    result "latency check catches a release delay one cycle off" fail
  fi
  caught "snapshot scoreboard catches a flag never stored" flag_drop_records '^check records FAIL$' \
    'SNAPSHOT_DISCARDS\|RECOVERIES'
  caught "flag check catches a flag never stored" flag_drop '^check records FAIL$' 'in the SRAM, want 1'
  caught "run check catches an output stall behind a snapshot" run_stall '^check latency FAIL$' \
    'in the run behind a snapshot'
  caught "snapshot delay check catches a release delay one cycle off" snapshot_offset \
    '^check latency FAIL$' 'snapshots taken left exactly'
  if ! wanted phase; then
    :
  elif grep -q 'FAIL sram model' "$build/phase.log"; then
    result "pin timing check catches an SRAM clock 1 ns behind" pass
  else
    result "pin timing check catches an SRAM clock 1 ns behind" fail
  fi
fi
if have full; then
  grep -E '^(phase|latency)' "$build/full.log" | tail -3
  judge full "$build/full.log"
  model_compare full
fi
if have kept_fault; then
  caught "P14 check catches a kept slot not looked up" kept_fault '^check records FAIL$' '^FAIL at cycle'
fi
if have walk_open_fault; then
  caught "W3 check catches a walk-open slot taken by another key" walk_open_fault '^check records FAIL$' \
    '^FAIL at cycle'
fi
if have pool_wait_fault; then
  caught "W4 check catches an insert discarded while a walk frees words" pool_wait_fault \
    '^check records FAIL$' 'POOL_FULL 1, want 0'
fi
if have stale_fault; then
  caught "completion check catches a stale read after a held completion is replaced" stale_fault \
    '^check records FAIL$' 'held completion replaced'
fi
if have walk_open_fault; then
  caught "W3 case catches a walk-open slot taken by another key" unreadable_walk_slot_fault \
    '^check records FAIL$' '^FAIL at cycle'
fi
if have found_fault; then
  caught "finding 4 check catches a found slot decided on after another key's recovery" found_fault \
    '^check records FAIL$' 'instrument .* seq 21 .* want kind 0 flags 01'
fi
if have hide_fault; then
  caught "finding 3 check catches a completion that leaves its walk's table entry visible" hide_fault \
    '^check records FAIL$' '^FAIL at cycle'
fi
if have fault; then
  if grep -q '^check records FAIL$' "$build/fault.log" && ! grep -q 'time-out' "$build/fault.log"; then
    grep -m 2 '^FAIL at' "$build/fault.log"
    result "scoreboard catches SRAM_READ_LATENCY 7" pass
  else
    result "scoreboard catches SRAM_READ_LATENCY 7" fail
  fi
fi

echo "$passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
