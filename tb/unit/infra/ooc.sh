#!/bin/sh
# Out-of-context timing of gmd_host, gmd_timebase and the counter banks
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/ooc/infra
mkdir -p "$BUILD"
cd "$ROOT"

COMMON="rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv"
HOST="rtl/infra/gmd_config_pkg.sv rtl/infra/gmd_word_link.sv rtl/infra/gmd_spi_slave.sv rtl/infra/gmd_mdio.sv rtl/infra/gmd_regfile.sv rtl/infra/gmd_host.sv"
BANKS="rtl/infra/gmd_config_pkg.sv rtl/infra/gmd_counter_bank.sv tb/unit/infra/ooc_banks.sv"

# Constrain each clock about a third above its target
cat > "$BUILD/host_clocks.py" <<'PY'
ctx.addClock("reg_clk", 40)
ctx.addClock("state_clk", 120)
ctx.addClock("tx_clk", 166.7)
for line in range(4):
    ctx.addClock("rx_clk[%d]" % line, 166.7)
PY

cat > "$BUILD/tx_clocks.py" <<'PY'
ctx.addClock("clk", 166.7)
PY

cat > "$BUILD/state_clocks.py" <<'PY'
ctx.addClock("clk", 120)
PY

passed=0
failed=0

for top in gmd_host gmd_timebase ooc_state_bank ooc_rx_bank; do
  case $top in
    gmd_host) sources="$COMMON $HOST"; clocks=host_clocks.py ;;
    gmd_timebase) sources="$COMMON rtl/infra/gmd_timebase.sv"; clocks=tx_clocks.py ;;
    ooc_state_bank) sources="$COMMON $BANKS"; clocks=state_clocks.py ;;
    ooc_rx_bank) sources="$COMMON $BANKS"; clocks=tx_clocks.py ;;
  esac

  echo "ooc: synthesizing $top"
  if ! yosys -q -l "$BUILD/$top.synth.log" \
      -p "read_slang $sources --top $top; synth_ecp5 -nowidelut -top $top -json $BUILD/$top.json" \
      > /dev/null 2>&1; then
    echo "ooc: synthesis failed on $top, see $BUILD/$top.synth.log"
    failed=$((failed + 1))
    continue
  fi
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$BUILD/$top.synth.log" | tail -n 5

  for seed in 1 2; do
    echo "ooc: placing and routing $top, seed $seed"
    log=$BUILD/$top.seed$seed.pnr.log
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
      --json "$BUILD/$top.json" --pre-pack "$BUILD/$clocks" --log "$log" > /dev/null 2>&1
    status=$?

    # Report the routed figures, which follow the router's last message
    sed -n '/Routing complete/,$p' "$log" | grep -E "Max frequency for clock|Max delay posedge"
    if [ "$status" -eq 0 ] && grep -q "Routing complete" "$log"; then
      echo "ooc: $top seed $seed meets every clock"
      passed=$((passed + 1))
    else
      echo "ooc: $top seed $seed failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
