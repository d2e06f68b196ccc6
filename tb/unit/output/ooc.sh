#!/bin/bash
# Out-of-context timing of the formatter and one transmit MAC
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/ooc/output
mkdir -p "$out"
common="rtl/gmd_pkg.sv rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv rtl/infra/gmd_word_link.sv"
common="$common rtl/output/gmd_shard_queue.sv"

# Constrain each clock about a third above its target
cat > "$out/formatter_clocks.py" <<'PY'
ctx.addClock("clk", 120)
ctx.addClock("tx_clk", 165)
PY
cat > "$out/tx_mac_clocks.py" <<'PY'
ctx.addClock("clk", 165)
PY

# Wrap the formatter with four MACs, so that the queue count into the frame
# start decision is timed as it will be in the top level
cat > "$out/gmd_output_path.sv" <<'WRAPPER'
module gmd_output_path
  import gmd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              power_on_rst,
  input  logic              valid,
  output logic              ready,
  input  logic [1:0]        shard,
  input  record_t           record,
  input  logic              reserve,
  input  logic [8:0]        reserve_count,
  output logic [8:0]        free_records [SHARDS],
  input  logic              sweep_done,
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [1:0]        fill_shard,
  input  record_t           fill_record,
  input  logic              fill_close,
  output logic [SHARDS-1:0] block_open,
  output logic [SHARDS-1:0] count_records,
  output logic [SHARDS-1:0] count_notices,
  output logic [SHARDS-1:0] count_reserved_wait,
  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic [47:0]       src_mac [SHARDS],
  input  logic [47:0]       dst_mac [SHARDS],
  input  logic [31:0]       src_ip [SHARDS],
  input  logic [31:0]       dst_ip [SHARDS],
  input  logic [15:0]       src_port [SHARDS],
  input  logic [15:0]       dst_port [SHARDS],
  output logic [7:0]        gmii_data [SHARDS],
  output logic [SHARDS-1:0] gmii_enable,
  output logic [SHARDS-1:0] gmii_error,
  output logic [SHARDS-1:0] count_frames,
  output logic [SHARDS-1:0] count_aborts
);
  logic [SHARDS-1:0] queue_valid;
  logic [SHARDS-1:0] queue_ready;
  logic [7:0]        queue_data [SHARDS];
  logic [9:0]        queue_used [SHARDS];
  logic [SHARDS-1:0] queue_open;

  gmd_formatter formatter (
    .clk, .rst, .power_on_rst, .valid, .ready, .shard, .record, .reserve, .reserve_count, .free_records,
    .sweep_done, .fill_valid, .fill_ready, .fill_shard, .fill_record, .fill_close, .block_open,
    .count_records, .count_notices, .count_reserved_wait, .tx_clk, .tx_rst, .queue_valid, .queue_ready,
    .queue_data, .queue_used, .queue_open
  );

  for (genvar k = 0; k < SHARDS; k++) begin : mac
    gmd_tx_mac #(.SHARD(k)) shard_mac (
      .clk(tx_clk), .rst(tx_rst), .power_on_rst,
      .src_mac(src_mac[k]), .dst_mac(dst_mac[k]), .src_ip(src_ip[k]), .dst_ip(dst_ip[k]),
      .src_port(src_port[k]), .dst_port(dst_port[k]),
      .queue_valid(queue_valid[k]), .queue_ready(queue_ready[k]), .queue_data(queue_data[k]),
      .queue_used(queue_used[k]), .queue_open(queue_open[k]),
      .gmii_data(gmii_data[k]), .gmii_enable(gmii_enable[k]), .gmii_error(gmii_error[k]),
      .count_frames(count_frames[k]), .count_aborts(count_aborts[k])
    );
  end
endmodule
WRAPPER

seeds=${SEEDS:-"1 2 3 4"}
failed=0
for top in ${TOPS:-gmd_formatter gmd_tx_mac gmd_output_path}; do
  case $top in
    gmd_formatter) sources="$common rtl/output/gmd_formatter.sv"; clocks=formatter_clocks.py ;;
    gmd_tx_mac) sources="rtl/gmd_pkg.sv rtl/output/gmd_tx_mac.sv"; clocks=tx_mac_clocks.py ;;
    gmd_output_path)
      sources="$common rtl/output/gmd_formatter.sv rtl/output/gmd_tx_mac.sv $out/gmd_output_path.sv"
      clocks=formatter_clocks.py ;;
  esac

  # Keep the reset copies apart, as scripts/synth.sh does for the full design
  echo "ooc: synthesizing $top"
  yosys -q -l "$out/$top.synth.log" -p "
    read_slang $sources --top $top
    proc
    setattr -set keep 1 w:*reset_copy %ci1 c:* %i
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -o $out/$top.stat.txt stat
  " > /dev/null
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "$out/$top.stat.txt" | sed "s/^ */ooc: $top /"

  # Place and route the seeds side by side
  rm -f "$out/$top".seed*.json
  for seed in $seeds; do
    echo "ooc: placing and routing $top seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
      --json "$out/$top.json" --pre-pack "$out/$clocks" \
      --log "$out/$top.seed$seed.log" --report "$out/$top.seed$seed.json" > /dev/null 2>&1 &
  done
  for job in $(jobs -p); do wait "$job" || failed=1; done

  # Report every seed, from the log where nextpnr stopped without a report
  for seed in $seeds; do
    if [ ! -s "$out/$top.seed$seed.json" ]; then
      grep -E "Max frequency for clock" "$out/$top.seed$seed.log" | tail -n 2 | sed "s/^/ooc: $top seed $seed /" || true
      echo "ooc: $top seed $seed has no report, see $out/$top.seed$seed.log"
      failed=1
      continue
    fi
    python3 - "$out/$top.seed$seed.json" "$top" "$seed" <<'REPORT' || failed=1
import json, sys
report = json.load(open(sys.argv[1]))
if not report.get("fmax"):
    sys.exit(f"ooc: {sys.argv[1]} has no fmax section")
for clock, figures in sorted(report["fmax"].items()):
    meets = figures["achieved"] >= figures["constraint"]
    print(f"ooc: {sys.argv[2]} seed {sys.argv[3]} {clock} {figures['achieved']:.1f} MHz, "
          f"{'meets' if meets else 'MISSES'} {figures['constraint']:.0f}")
    if not meets:
        sys.exit(1)
REPORT
  done
done

if [ "$failed" -ne 0 ]; then
  echo "ooc: FAIL"
  exit 1
fi
echo "ooc: done"
