#!/bin/bash
# Transmit MAC flush tests
cd "$(dirname "$0")/../../.." || exit 1
build=${1:-build/unit/output}/tx_flush
mkdir -p "$build"
sources=(rtl/gmd_pkg.sv rtl/output/gmd_tx_mac.sv tb/unit/output/tb_tx_flush.sv)
flags=(--binary --timing -Itb/unit/common -Wno-fatal -Wno-lint -Wno-style --top-module tb_tx_flush)
failed=0

# Build and run the testbench on one copy of the MAC
run() {
  local name=$1
  shift
  echo "tb_tx_flush: building $name"
  if ! verilator "${flags[@]}" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    return 1
  fi
  echo "tb_tx_flush: running $name"
  timeout 300 "$build/$name/sim" > "$build/$name.log" 2>&1
}

if run sim "${sources[@]}" && grep -qE '^[0-9]+ passed, 0 failed$' "$build/sim.log"; then
  grep -E '^(pass|FAIL|  )' "$build/sim.log"
else
  grep -E '^(pass|FAIL|  )' "$build/sim.log" 2> /dev/null
  echo "FAIL tb_tx_flush"
  failed=1
fi

# Plant a MAC that never sees the missing entry, which the TX_ER checks must catch
mkdir -p "$build/planted"
sed 's/entry_missing <= !queue_valid;/entry_missing <= 1'"'"'b0;/' rtl/output/gmd_tx_mac.sv > "$build/planted/gmd_tx_mac.sv"
if cmp -s rtl/output/gmd_tx_mac.sv "$build/planted/gmd_tx_mac.sv"; then
  echo "FAIL planted missing-entry fault did not apply"
  failed=1
elif run planted rtl/gmd_pkg.sv "$build/planted/gmd_tx_mac.sv" tb/unit/output/tb_tx_flush.sv &&
    grep -q '^FAIL flush before the first entry: frame ends with TX_ER$' "$build/planted.log"; then
  echo "pass planted fault caught: a flushed frame without TX_ER"
else
  echo "FAIL planted fault not caught: a flushed frame without TX_ER"
  failed=1
fi

[ "$failed" -eq 0 ] && echo "tb_tx_flush: passed" || echo "tb_tx_flush: failed"
[ "$failed" -eq 0 ]
