#!/bin/bash
# Rate and latency sessions
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/release/rates
mkdir -p "$out"

# Simulate and judge both sessions against the reference model
echo "rates: running rates_sustained and rates_burst in $out"
python3 scripts/run_sessions.py --strict rates_sustained rates_burst --build "$out" --timeout 1500 \
  | tee "$out/sessions.log"
sessions_status=${PIPESTATUS[0]}
echo "rates: session runner exit $sessions_status"

# Measure rates and latency from the pin captures
status=0
[ "$sessions_status" -eq 0 ] || status=1
python3 scripts/release/rates.py "$out/sessions/rates_sustained" --total-rate 8e6 || status=1
python3 scripts/release/rates.py "$out/sessions/rates_burst" --total-rate 8e6 --line-rate 2.9e6 --lines 0,1 \
  || status=1

if [ "$status" -eq 0 ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
fi
exit "$status"
