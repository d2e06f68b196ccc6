# Line coverage run

This run measures Verilator line coverage of `rtl/` over the CI sessions, the
unit testbenches and the host testbench together. It ran on an export of
commit 6c5aa43, so that no change in the shared tree could enter it:

```
git archive 6c5aa43 | tar -x -C build/coverage/final-6c5aa43/export
cd build/coverage/final-6c5aa43/export && scripts/release/coverage.sh --build ../run
```

The script took 42 minutes on three cores and ended with `1 passed, 0 failed`.
The total is 98.6% (2,937 of 2,980 lines) against the 90% target.

## What ran

| Part | Runs | Outcome | Data files |
|---|---|---|---|
| CI sessions | 36 sessions on one `--coverage-line` build of `tb_top`, 14 min | 34 pass, `expiry_no_time` and `small_packets` fail their comparison (both listed misses) | 36 |
| Unit testbenches | every `tb/unit/<unit>/run.sh`, one after another, 26 min | every script passed (common 32, decode 77, engine 24, infra 194, merge 3, output 41, pool 8, reorder 11, rx 34 checks) | 67 |
| Host testbench | `tb/top/host_run.sh` without its planted faults, 2 min 20 s | passed | 4 |

The engine build with `SRAM_READ_LATENCY` 7 is a planted fault, so its one
run was set aside. The Icarus runs, the lint runs and the Murphi model of
the unit scripts ran as usual and give no coverage data.

## Results

The "alone" columns give the share of the same lines that one part hits by
itself.

| file | lines | hit | coverage | sessions alone | units alone | host alone |
|---|---|---|---|---|---|---|
| rtl/common/gmd_gray_queue.sv | 89 | 89 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/common/gmd_pulse_sync.sv | 10 | 10 | 100.0% | 0.0% | 100.0% | 0.0% |
| rtl/common/gmd_reset_sync.sv | 3 | 3 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/common/gmd_sync.sv | 6 | 6 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/decode/gmd_decoder.sv | 211 | 211 | 100.0% | 100.0% | 100.0% | 54.5% |
| rtl/engine/gmd_engine.sv | 749 | 734 | 98.0% | 96.0% | 97.3% | 41.5% |
| rtl/engine/gmd_shard_table.sv | 14 | 14 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/engine/gmd_sram_phy.sv | 17 | 17 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/gmd_pkg.sv | 0 | 0 | no points | no points | no points | no points |
| rtl/infra/gmd_clocks.sv | 0 | 0 | no points | no points | no points | no points |
| rtl/infra/gmd_config_pkg.sv | 0 | 0 | no points | no points | no points | no points |
| rtl/infra/gmd_counter_bank.sv | 48 | 48 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/infra/gmd_host.sv | 26 | 26 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/infra/gmd_mdio.sv | 40 | 40 | 100.0% | 35.0% | 100.0% | 100.0% |
| rtl/infra/gmd_regfile.sv | 321 | 313 | 97.5% | 90.3% | 93.8% | 97.5% |
| rtl/infra/gmd_resets.sv | 44 | 44 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/infra/gmd_spi_slave.sv | 25 | 25 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/infra/gmd_time_snapshot.sv | 22 | 22 | 100.0% | 90.9% | 100.0% | 90.9% |
| rtl/infra/gmd_timebase.sv | 109 | 109 | 100.0% | 95.4% | 99.1% | 100.0% |
| rtl/infra/gmd_us_counter.sv | 13 | 13 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/infra/gmd_word_link.sv | 13 | 13 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/merge/gmd_merger.sv | 135 | 135 | 100.0% | 100.0% | 100.0% | 75.6% |
| rtl/output/gmd_formatter.sv | 108 | 108 | 100.0% | 98.1% | 100.0% | 98.1% |
| rtl/output/gmd_rgmii_tx.sv | 0 | 0 | no points | no points | no points | no points |
| rtl/output/gmd_rgmii_tx_idle.sv | 0 | 0 | no points | no points | no points | no points |
| rtl/output/gmd_tx_mac.sv | 138 | 137 | 99.3% | 96.4% | 99.3% | 96.4% |
| rtl/pool/gmd_gap_timer.sv | 24 | 24 | 100.0% | 100.0% | 100.0% | 66.7% |
| rtl/pool/gmd_pool.sv | 351 | 350 | 99.7% | 77.8% | 99.7% | 22.2% |
| rtl/pool/gmd_pool_pkg.sv | 0 | 0 | no points | no points | no points | no points |
| rtl/pool/gmd_secded.sv | 19 | 1 | 5.3% | 5.3% | 5.3% | 5.3% |
| rtl/reorder/gmd_reorder.sv | 236 | 236 | 100.0% | 99.6% | 100.0% | 70.8% |
| rtl/rx/gmd_rgmii_rx.sv | 4 | 4 | 100.0% | 100.0% | 100.0% | 100.0% |
| rtl/rx/gmd_rx_mac.sv | 161 | 161 | 100.0% | 98.8% | 100.0% | 44.7% |
| rtl/top/gmd_top.sv | 44 | 44 | 100.0% | 100.0% | 0.0% | 0.0% |
| total | 2980 | 2937 | 98.6% | 93.0% | 96.5% | 63.3% |

| Measurement | Lines | Covered |
|---|---|---|
| Last recorded figure, CI sessions alone (an earlier commit, merger mid-change) | 2,574 | 84.5% |
| This run, CI sessions alone | 2,980 | 93.0% |
| This run, unit testbenches alone | 2,980 | 96.5% |
| This run, all three parts | 2,980 | 98.6% |

The line count grew because the engine and the reorder buffer grew, and
because lines that only the unit configurations elaborate now count, for
example `gmd_pulse_sync`, which no module of `rtl/` instantiates.

## Unit below 80%

Only `rtl/pool/gmd_secded.sv` (5.3%, 1 of 19 lines) is below 80%. Its 18
uncovered lines are the bodies of `check_mask` and `data_position`. Both
are called only to set the `MASK` and `POSITION` parameters, so they run
during elaboration and never in a simulation. The encode and decode logic
around them is made of continuous assignments, which line coverage does not
count. The code itself is checked by `tb_secded` and by the ECC sessions.

## Uncovered lines

Every one of the 43 uncovered lines falls into one of four groups.

| Reason | Lines | Where |
|---|---|---|
| elaboration-only function bodies | 18 | `gmd_secded.sv` 22 to 30 and 35 to 43 |
| a branch whose body is only a `return` | 16 | `gmd_engine.sv` 117, 121, 129, 133 (`decide_action`) and 1061 to 1067 (`after_outputs`), `gmd_regfile.sv` 195 to 199 (`shadow_slot`), 215, 220 and 227 |
| `default` of a case that lists every state or action | 7 | `gmd_engine.sv` 720 and 721, 1315 and 1316, 1436, `gmd_tx_mac.sv` 299, `gmd_pool.sv` 641 |
| a test is missing | 2 | `gmd_engine.sv` 1255 and 1416 |

Verilator 5.046 never counts a branch whose body is only a `return`
statement. A small module with a `case` of four returns, driven through
every case, showed 0 on each return line and 9 on the function. The rule
rows behind the engine lines are taken in the sessions (for example
`ACT_LOST`, whose branch in the decision step is covered).

The two missing tests are in the engine. Line 1255 counts a refusal when an
update is lost after its scan passed an unreadable slot without finding its
key. Line 1416 declares a gap with the reason `GAP_TIMER_FULL` when the gap
timer has no room. Neither case is in a session or in `tb/unit/engine`.

## Tests added for this run

Three directed testbenches were added, each run by its unit script through
`tb/unit/common/directed.sh`, which also plants one fault and requires the
named check to fail on it.

| Testbench | What it checks | Planted fault, caught by |
|---|---|---|
| `tb/unit/infra/tb_time_snapshot.sv` | the state copy of local time arrives at least once a microsecond, goes stale exactly 91 state cycles after the last copy when tx_clk stops, recovers, follows the time base valid flag and clears in a state reset | a stale count that never runs out, caught by "invalid once tx_clk stops" |
| `tb/unit/output/tb_tx_flush.sv` | whole frames (length, preamble, FCS), and frames whose queue is flushed before the first entry or after the first record end early with TX_ER | a MAC that never sees the missing entry, caught by "flush before the first entry: frame ends with TX_ER" |
| `tb/unit/pool/tb_pool_full.sv` | a list looped onto itself by an uncorrectable link error ends its walk and is refused, the pool fills to 2,048 words, refuses an insert into an empty list while full, and takes words again after a release | a pool that starts a new list while full, caught by "insert into an empty list while full: refused" |

They reach the stale branch of `gmd_time_snapshot`, the TX_ER branch of
`gmd_tx_mac` and the full-pool and broken-walk branches of `gmd_pool`,
which none of the other tests reached in a development run of the same
script on the working tree before they were added.

## Not checked

Line coverage says that a line ran, not that its result was checked. No
branch, toggle or expression coverage was measured. Six files have no line
points at all (the three packages, `gmd_clocks`, `gmd_rgmii_tx` and
`gmd_rgmii_tx_idle`), because they hold only declarations, primitives and
continuous assignments. The host testbench
builds from a copy of `gmd_top` with a short second, so its lines of
`rtl/top/gmd_top.sv` are not counted, and the sessions alone cover that
file. The host testbench's planted faults did not run here.
