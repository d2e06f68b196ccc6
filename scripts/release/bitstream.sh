#!/bin/bash
# Bitstream check
set -u
cd "$(dirname "$0")/../.."
root=build/pnr
if [ "${1:-}" = --root ]; then root=$2; shift 2; fi
seed=${1:?usage: bitstream.sh [--root DIR] SEED}
folder=$root/seed$seed
bit=$folder/gmd_top.bit

if [ ! -s "$bit" ]; then
  echo "bitstream: FAIL $bit is missing, because nextpnr or ecppack did not finish on seed $seed"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ "$bit" -ot "$folder/gmd_top.config" ]; then
  echo "bitstream: FAIL $bit is older than the routed configuration"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bitstream: $bit, $(stat -c %s "$bit") bytes, packed from seed $seed"
echo "1 passed, 0 failed"
