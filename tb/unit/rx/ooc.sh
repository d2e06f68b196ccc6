#!/bin/bash
# Out-of-context timing of one receive line (MAC and decoder)
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/ooc/rx
mkdir -p "$out"

# Wrap one line with its configuration as plain ports
cat > "$out/gmd_rx_line.sv" <<'WRAPPER'
module gmd_rx_line
  import gmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  gmii_data,
  input  logic        gmii_valid,
  input  logic        gmii_error,
  input  logic [3:0][31:0] group_addr,
  input  logic [3:0][15:0] group_port,
  input  logic [3:0]       group_enable,
  input  logic [1:0]  line,
  input  logic        layout,
  input  logic [63:0] offset,
  output logic        record_valid,
  output record_t     record,
  output logic        packet_end,
  output logic        packet_good,
  output logic [31:0] packet_seq,
  output logic [6:0]  packet_records,
  output logic [6:0]  counts
);
  logic [7:0] payload_data;
  logic payload_valid, payload_first, payload_last, end_valid, end_good;

  gmd_rx_mac u_mac (
    .clk, .rst, .gmii_data, .gmii_valid, .gmii_error, .group_addr, .group_port, .group_enable,
    .payload_data, .payload_valid, .payload_first, .payload_last, .end_valid, .end_good,
    .count_frame(counts[0]), .count_fcs_error(counts[1]), .count_filtered(counts[2]),
    .count_malformed(counts[3])
  );

  gmd_decoder u_decoder (
    .clk, .rst, .payload_data, .payload_valid, .payload_first, .payload_last, .end_valid,
    .end_good, .line, .layout, .offset, .record_valid, .record, .packet_end, .packet_good,
    .packet_seq, .packet_records, .count_malformed(counts[4]), .count_packet_gap(counts[5]),
    .count_snapshot(counts[6])
  );
endmodule
WRAPPER

echo "ooc: synthesizing"
yosys -l "$out/yosys.log" -q -p "
  read_slang -D SYNTHESIS rtl/gmd_pkg.sv rtl/rx/gmd_rx_mac.sv rtl/decode/gmd_decoder.sv $out/gmd_rx_line.sv --top gmd_rx_line
  synth_ecp5 -nowidelut -top gmd_rx_line -json $out/gmd_rx_line.json
  tee -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|Number of cells" "$out/stat.txt" | sed 's/^/ooc: /'

# Place and route the seeds side by side
seeds=${SEEDS:-"1 2 3 4"}
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 165 \
    --placer static --seed "$seed" --json "$out/gmd_rx_line.json" \
    --report "$out/seed$seed.json" -l "$out/seed$seed.log" -q &
done
wait

for seed in $seeds; do
  python3 - "$out/seed$seed.json" "$seed" <<'REPORT'
import json, sys
report = json.load(open(sys.argv[1]))
for clock, figures in report["fmax"].items():
    print(f"ooc: seed {sys.argv[2]} {clock} {figures['achieved']:.1f} MHz (target {figures['constraint']:.0f})")
REPORT
done
