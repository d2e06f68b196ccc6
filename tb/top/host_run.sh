#!/bin/bash
# Host interface tests through the top-level pins
set -u
cd "$(dirname "$0")/../.." || exit 1
build=${HOST_BUILD:-build/host}
jobs=3
mkdir -p "$build"

# Testbench-only shortcut: a second of 0.5 ms in the time base. The full
# second is HOST_SECOND_NS=1000000000 (make host-second, not in CI).
second_ns=${HOST_SECOND_NS:-500000}
groups=${HOST_GROUPS:-registers patterns time mdio}
time_flags=${HOST_TIME_FLAGS:-}
plant=${HOST_PLANT:-yes}
limit=${HOST_TIMEOUT:-1200}

# Checks known to fail, as groups|check|reason
known_misses=(
)

# Checks a group makes beyond those of the register plan
declare -A fixed_checks=([registers]=62 [patterns]=6 [mdio]=100 [time]=36)
declare -A silence_checks=([time]=14)

# Planted faults, as name|file|edit|group|check that must fail
faults=(
  "list_cap_reset|rtl/infra/gmd_config_pkg.sv|s/32'd1000, 32'd200, 2'd0}/32'd1000, 32'd201, 2'd0}/|registers|register LIST_CAP.reset"
  "miso_late|rtl/infra/gmd_spi_slave.sv|s/gmd_sync #(.WIDTH(3), .RESET_VALUE/gmd_sync #(.WIDTH(3), .STAGES(3), .RESET_VALUE/|mdio|MISO changes 66.7 to 110 ns after SCLK rises"
  "turnaround_high|rtl/infra/gmd_spi_slave.sv|s/^          spi_miso <= 1'b0;/          spi_miso <= 1'b1;/|registers|MISO reads 0 in the turnaround bits"
  "miso_driven_idle|rtl/top/gmd_top.sv|s/spi_miso_out : 1'bz;/spi_miso_out : 1'b0;/|registers|MISO released while CS_n is high"
  "stale_early|rtl/infra/gmd_regfile.sv|s/SNAPSHOT_TIMEOUT_CYCLES = 255;/SNAPSHOT_TIMEOUT_CYCLES = 127;/|registers|snapshot busy 5.5 us after the write while line 3 does not answer"
  "reset_short|rtl/infra/gmd_resets.sv|s/parameter int REG_CYCLES_PER_US = 30,/parameter int REG_CYCLES_PER_US = 20,/|registers|DOMAIN_RESET bit 0 lasts 1 us"
  "tx_error|rtl/output/gmd_rgmii_tx.sv|s/.D1(enable ^ error)/.D1(1'b0)/|registers|every shard frame is whole, without TX_ER"
  "mdc_fast|rtl/infra/gmd_mdio.sv|s/parameter int MDC_HALF_CYCLES = 8/parameter int MDC_HALF_CYCLES = 6/|mdio|MDC period is reg_clk / 16 (533.3 ns)"
  "mdio_op_swapped|rtl/infra/gmd_mdio.sv|s/read ? 2'b10 : 2'b01, phy_address/read ? 2'b01 : 2'b10, phy_address/|mdio|MDIO write frame to PHY 0"
  "phy_reset_stuck|rtl/top/gmd_top.sv|s/assign phy_reset_n = {8{!power_on_rst}};/assign phy_reset_n = {{7{!power_on_rst}}, 1'b1};/|mdio|phy_reset_n[0] low during the board reset"
  "pps_window_80us|rtl/infra/gmd_timebase.sv|s/parameter int WINDOW_NS = 60_000,/parameter int WINDOW_NS = 80_000,/|time|edge 75 us late marks local time invalid"
  "silence_1_8s|rtl/infra/gmd_timebase.sv|s/SILENCE_CYCLES = SECOND_CYCLES \/ 5 \* 8;/SILENCE_CYCLES = SECOND_CYCLES \/ 5 * 9;/|time|local time invalid 1.6 s after the last edge"
)

status=0
declare -A missed

# Shorten the second in a copy of gmd_top
shorten() {
  local source=$1 target=$2
  if [ "$second_ns" = 1000000000 ]; then
    cp "$source" "$target"
    return 0
  fi
  sed "s/^  gmd_timebase u_timebase (/  gmd_timebase #(.TEST_SECOND_NS($second_ns)) u_timebase (/" "$source" > "$target"
  grep -q "TEST_SECOND_NS($second_ns)" "$target"
}

# Build one testbench from a folder that holds rtl/ and tb/. It is compiled
# with -O1, which halves the build against -O2 and simulates as fast.
build_bench() {
  local root=$1 out=$2 sources
  mapfile -t sources < <("$root/scripts/rtl_files.sh")
  sources=("${sources[@]/#/$root/}")
  sources=("${sources[@]/$root\/rtl\/top\/gmd_top.sv/$out/gmd_top.sv}")
  mkdir -p "$out"
  shorten "$root/rtl/top/gmd_top.sv" "$out/gmd_top.sv" || { echo "FAIL the shortened second did not apply"; return 1; }
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -CFLAGS -O1 --top-module tb_host_top -GSECOND_NS="$second_ns" -Mdir "$out/obj" -o sim -j "$jobs" \
    "${sources[@]}" "$root/tb/sim/ecp5_models.sv" "$root/tb/sim/gmd_sram_model.sv" \
    "$root/tb/sim/phy_mdio_model.sv" "$root/tb/top/tb_host_top.sv" > "$out/build.log" 2>&1
}

# Run the groups side by side on at most $jobs cores, one log each
run_groups() {
  local out=$1 group
  for group in $groups; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    local flags=()
    [ "$group" = time ] && flags=($time_flags)
    rm -f "$out/$group.exit"
    (
      timeout "$limit" "$out/obj/sim" +group="$group" +plan="$out/$group.plan" +sram_zero "${flags[@]}" \
        > "$out/$group.log" 2>&1
      echo $? > "$out/$group.exit"
    ) &
  done
  wait
}

# Register plan from the Interface document, the patterns in a run of their own
echo "host: reading the register map from doc/interface.rst"
if ! python3 tb/top/host_plan.py doc/interface.rst "$build/registers.plan" \
       --phases reset,ignored,unchanged,writeonly ||
   ! python3 tb/top/host_plan.py doc/interface.rst "$build/patterns.plan" --phases readwrite; then
  echo "FAIL host: the register map could not be read"
  exit 1
fi

# Build and run the testbench
echo "host: building tb_host_top (second of $second_ns ns) in $build"
started=$SECONDS
if ! build_bench "$PWD" "$build"; then
  grep -E '%Error' "$build/build.log" | head -n 10
  echo "FAIL host: build failed, see $build/build.log"
  exit 1
fi
echo "host: built in $((SECONDS - started)) s, running: $groups"
started=$SECONDS
run_groups "$build"
echo "host: simulations done in $((SECONDS - started)) s"

# Judge each group: every check ran, every failure is listed
for group in $groups; do
  log=$build/$group.log
  grep -E '^host:' "$log" | tail -n 3
  ran=$(grep -cE '^(pass|FAIL) ' "$log")
  expected=${fixed_checks[$group]}
  if [[ " $time_flags " == *" +silence_only "* && -n "${silence_checks[$group]:-}" ]]; then
    expected=${silence_checks[$group]}
  fi
  if [ -f "$build/$group.plan" ]; then
    expected=$((expected + $(grep -c '^read ' "$build/$group.plan") + 3 * $(grep -c '^status ' "$build/$group.plan")))
  fi
  if ! grep -qE "^host: group $group complete" "$log"; then
    grep -E '^(FAIL|%Error|%Fatal)' "$log" | head -n 5
    echo "FAIL host: group $group did not complete (exit $(cat "$build/$group.exit" 2>/dev/null))"
    status=1
  fi
  if [ "$ran" -lt "$expected" ]; then
    echo "FAIL host: group $group ran $ran checks, expected $expected"
    status=1
  fi
  while IFS= read -r line; do
    name=${line#FAIL }
    name=${name%%: *}
    listed=""
    for entry in "${known_misses[@]}"; do
      IFS='|' read -r miss_group miss_name reason <<< "$entry"
      if [[ " $miss_group " == *" $group "* ]] && [ "$miss_name" = "$name" ]; then
        listed=$reason
        missed[$name]=yes
      fi
    done
    if [ -n "$listed" ]; then
      echo "listed miss: $group: $name ($listed)"
    else
      echo "$line"
      echo "FAIL host: group $group: unlisted failure '$name'"
      status=1
    fi
  done < <(grep -E '^FAIL ' "$log")
  echo "host: group $group: $ran checks of $expected expected"
done

# A listed miss that none of its groups showed has been fixed, and leaves the list
for entry in "${known_misses[@]}"; do
  IFS='|' read -r miss_group miss_name reason <<< "$entry"
  all_ran=yes
  for group in $miss_group; do
    [[ " $groups " == *" $group "* ]] || all_ran=no
  done
  if [ "$all_ran" = yes ] && [ -z "${missed[$miss_name]:-}" ]; then
    echo "FAIL host: listed miss '$miss_name' did not fail, remove it from the list"
    status=1
  fi
done

# Planted faults, all in one copy of the tree, each caught by its own check
if [ "$plant" = yes ]; then
  work=$build/planted
  rm -rf "$work"
  mkdir -p "$work"
  mkdir -p "$work/scripts"
  cp -r rtl tb "$work/"
  cp scripts/rtl_files.sh "$work/scripts/"
  for entry in "${faults[@]}"; do
    IFS='|' read -r name file edit group check_name <<< "$entry"
    before=$(md5sum < "$work/$file")
    sed -i "$edit" "$work/$file"
    if [ "$before" = "$(md5sum < "$work/$file")" ]; then
      echo "FAIL host: planted fault $name did not apply to $file"
      status=1
    fi
  done
  python3 tb/top/host_plan.py doc/interface.rst "$work/registers.plan" --phases reset > /dev/null
  echo "host: building the planted faults in $work"
  started=$SECONDS
  if build_bench "$work" "$work"; then
    groups="time registers mdio" time_flags="" run_groups "$work"
    echo "host: planted faults built and run in $((SECONDS - started)) s"
    for entry in "${faults[@]}"; do
      IFS='|' read -r name file edit group check_name <<< "$entry"
      if grep -qF "FAIL $check_name" "$work/$group.log"; then
        echo "planted fault $name: caught by '$check_name'"
      else
        echo "FAIL host: planted fault $name was not caught by '$check_name'"
        status=1
      fi
    done
  else
    grep -E '%Error' "$work/build.log" | head -n 10
    echo "FAIL host: the planted-fault build failed, see $work/build.log"
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then echo "host: passed"; else echo "host: failed"; fi
exit "$status"
