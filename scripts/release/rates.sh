#!/bin/bash
# Rate and latency sessions
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1
out=build/release/rates
[ "${1:-}" = "--build" ] && out=$2
mkdir -p "$out"
status=0

# Build the probed testbench with the first session, then reuse it
echo "rates: running rates_burst, rates_sustained, rates_full and rates_snapshot in $out"
tb/unit/engine/rates.sh --build "$out" rates_burst | tee "$out/rates_burst.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
for session in rates_sustained rates_full rates_snapshot; do
  tb/unit/engine/rates.sh --build "$out" --binary "$out/obj/tb_top" "$session" | tee "$out/$session.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
done
echo "rates: session results"
grep -H -E '^[0-9]+ passed, [0-9]+ failed$' "$out"/rates_*.log

if [ "$status" -eq 0 ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
fi
exit "$status"
