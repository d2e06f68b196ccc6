#!/bin/bash
# Netlist smoke test
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/release/netlist
mkdir -p "$out"

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || { echo "netlist: FAIL $tool is not installed"; exit 1; }
done
cells=/usr/local/share/yosys/ecp5
for file in "$cells/cells_bb.v" "$cells/cells_sim.v" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$cells/cells_ff.vh" "$cells/cells_io.vh"; do
  [ -f "$file" ] || { echo "netlist: FAIL $file is missing"; exit 1; }
done

# Ask the session runner which sweep length the smoke session is built with
sweep=$(python3 scripts/release/variant_sessions.py sweep smoke --build "$out/query" | awk '$1 == "smoke" {print $2}')
if ! [[ "$sweep" =~ ^[0-9]+$ ]]; then
  echo "netlist: FAIL could not learn the smoke session's sweep length"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "netlist: smoke session uses a $sweep-beat sweep, fixed in the netlist at synthesis"

# Synthesize as the shipped image is, with the sweep length set, and write a Verilog netlist
files=$(scripts/rtl_files.sh | tr '\n' ' ')
script="read_verilog -lib $cells/cells_sim.v
        read_slang $cells/cells_bb.v $files --top gmd_top -G SWEEP_BEATS=$sweep
        proc
        setattr -set keep 1 w:*reset_copy %ci1 c:* %i
        setattr -set keep 1 w:*tristate_copy %ci1 c:* %i
        synth_ecp5 -nowidelut -top gmd_top
        write_verilog -noattr $out/gmd_top_netlist.v
        tee -q -o $out/stat.txt stat"

# Skip synthesis when the sources and the script are unchanged
digest=$( (echo "$script"; cat $files) | sha256sum | cut -d' ' -f1)
if [ -s "$out/gmd_top_netlist.v" ] && [ "$(cat "$out/synth.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "netlist: sources unchanged, keeping $out/gmd_top_netlist.v"
else
  echo "netlist: synthesizing with synth_ecp5 -nowidelut (about 6 minutes)"
  rm -f "$out/synth.sha256"
  yosys -q -l "$out/yosys.log" -p "$script" 2> "$out/yosys.stderr" \
    || { tail -5 "$out/yosys.stderr"; echo "netlist: FAIL synthesis, see $out/yosys.log"; echo "0 passed, 1 failed"; exit 1; }
  echo "netlist: $(grep -c '^Warning' "$out/yosys.stderr") Yosys warnings in $out/yosys.stderr"
  echo "$digest" > "$out/synth.sha256"
fi
grep -E "LUT4|TRELLIS_FF|DP16KD" "$out/stat.txt" | sed 's/^ */netlist: /'

# Add the testbench's parameter and check its probes
python3 tb/netlist/prepare_netlist.py "$out/gmd_top_netlist.v" "$out/gmd_top_tb.v" --sweep-beats "$sweep" \
  || { echo "0 passed, 1 failed"; exit 1; }

# Build the testbench on the netlist and run the smoke session
# The testbench leaves out its pool planting under GMD_NETLIST, because the netlist keeps no pool memory by name.
jobs=${NETLIST_JOBS:-3}
python3 scripts/release/variant_sessions.py netlist smoke --netlist "$out/gmd_top_tb.v" --build "$out" \
  --sweep-beats "$sweep" --jobs "$jobs"
