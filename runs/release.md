# Release runs

## Release 1.2 candidate: commit b8710f2, not released

`make release PYTHON=<environment with pytest>` ran on a clean clone of
commit b8710f2 in `/var/cache/gabardine-md/rel15`, whose `build/` began
empty, from 11:12:55 to about 12:43 UTC on 15 cores, unsplit. Seven items passed
and six failed. The RTL of b8710f2 is that of the register shadow fill
and walk room fixes (f56a85c). Commits after it change tests and documents
only.

| Item | Result | Seconds | What it showed |
|---|---|---|---|
| synth | pass | 303 | 43,921 LUT4, 43,816 flip-flops, 164 DP16KD, no undriven net |
| ci | pass | 2,340 | every CI stage; 67 sessions match (0 listed misses); 1,092 Python tests; nine unit runners; planted faults 18 caught, 0 missed, 2 listed and not run |
| model | fail | 466 | the pipeline model hit its 300 s limit while proving liveness, with the release's other items running; the protocol model passed (2,049,974 states in 127.4 s) |
| pnr-seeds | fail | 4,789 | run 21 (`runs/pnr-21.md`): state_clk 79.64 to 86.71 MHz against 90 on every seed |
| timing | fail | 1 | committed seed 2 missed, other seeds met 0 of 3; every other clock met; no hold or minimum-delay violation reported |
| crossings | pass | 3 | 27 clock pairs within their bounds on seed 2, 3,685 crossing inputs in the netlist, 0 failures |
| sram-budget | pass | 0 | every used row positive on seed 2 |
| fourstate | pass | 167 | every control output known 25 us after the last reset release |
| netlist-smoke | pass | 3,070 | the smoke session on the synthesized netlist |
| coverage | pass | 5,081 | 98.9% of RTL lines against 90% |
| rates | fail | 1,299 | `rates_full` and `rates_snapshot` fail on the release 1.2 spread (182 and 198 ns against 100 ns) and on late queue writes without a listed cause (83 and 104); `rates_snapshot` also fails with 3 reserved-entry wait cycles; `rates_sustained` and `rates_burst` pass |
| bitstream | fail | 0 | no bitstream, because nextpnr ended with an error on seed 2 |
| flash | fail | 0 | no bitstream to map |

```
seeds: committed seed 2 met: no, other seeds met: 0 of 3
crossings: routed log: 27 clock pairs ok, 0 failed
crossings: netlist: 3685 crossing inputs, 0 failures
coverage: RTL line coverage 98.9% against the 90% target: PASS
faults: 18 caught, 0 missed, 2 listed and not run
7 passed, 6 failed
```

The model item was run again alone in the same clone after the other
items had ended (`scripts/release/item.sh model-rerun make model`, 207 s):
the pipeline model passed with 1,283,820 states in 151.2 s and the
protocol model with 2,049,974 states in 47.0 s. `ecppack` run by hand on
seed 2's configuration packed a 1,712,044-byte bitstream
(`runs/pnr-21.md`). The release 1.1 definition of latency gave 1,705 to
1,707 ns at most and a spread of 17 to 19 ns in every rate session.

Not part of this run: the full second of the time base, the Murphi
planted bugs, the 200,000-key fill and the engine out of context.

## Release 1.1: commit ce73c85

`make release PYTHON=<environment with pytest>` ran on a clean clone of
commit ce73c85 in `/var/cache/gabardine-md/rel-ce73c85`, whose `build/`
began empty, from 20:34:20 to 21:28:06 UTC on 15 cores, unsplit: synthesis
first, then the items side by side. All 13 items passed. The RTL of ce73c85
is that of afd78e0; since afd78e0 only release checks, the netlist
preparation, the rate probe and documents changed.

| Item | Result | Seconds | What it showed |
|---|---|---|---|
| synth | pass | 191 | 37,857 LUT4, 39,515 flip-flops, 156 DP16KD, no undriven net |
| ci | pass | 1,105 | every CI stage; all 56 sessions match (0 listed misses); unit testbenches pass, the engine testbench with its 3 listed misses; planted faults 7 caught, 0 missed |
| model | pass | 308 | pipeline 1,009,839 states in 171.9 s, protocol 2,049,974 states in 112.8 s |
| pnr-seeds | pass | 3,032 | run 16 (`runs/pnr-16.md`) |
| timing | pass | 0 | committed seed 2 met, other seeds met 3 of 3, no hold or minimum-delay violation reported |
| crossings | pass | 3 | 27 clock pairs within their bounds on seed 2, 3,509 crossing inputs in the netlist, 0 failures |
| sram-budget | pass | 0 | every used row positive on seed 2 (below) |
| fourstate | pass | 96 | every control output known 25 us after the last reset release |
| netlist-smoke | pass | 1,932 | the smoke session on the synthesized netlist |
| coverage | pass | 2,395 | 98.8% of RTL lines (3,241 of 3,282) against 90% |
| rates | pass | 1,049 | `rates_full` 8.200 M records/s into the engine and `rates_snapshot` 8.298 M/s, each 11 of 11 checks; latency with the waits taken out 1,687 to 1,707 ns (`rates_full`) and 1,688 to 1,707 ns (`rates_snapshot`); `rates_sustained` and `rates_burst` pass |
| bitstream | pass | 0 | 1,579,164 bytes from seed 2 |
| flash | pass | 0 | the upgrade erases sectors 0 to 24 of its slot and leaves the golden image and jump table unchanged |

```
seeds: committed seed 2 met: yes, other seeds met: 3 of 3
crossings: routed log: 27 clock pairs ok, 0 failed
crossings: netlist: 3509 crossing inputs, 0 failures
coverage: RTL line coverage 98.8% against the 90% target: PASS
13 passed, 0 failed
```

The SRAM budget of the routed seed 2, from the `io_delays` lines of its
nextpnr output:

```
sram_budget: routed ODDRX1F to pad 0.100 to 0.100 ns (95 sinks), pad to IDDRX1F 0.050 to 0.050 ns (72 sinks), tristate register to pad 0.050 to 0.050 ns (72 sinks)
sram_budget: Address, control and write data, setup at the SRAM | 4.74 | yes
sram_budget: Address, control and write data, hold at the SRAM | 2.97 | yes
sram_budget: Read data, setup at edge k + 3 | 6.41 | yes
sram_budget: Read data, hold at edge k + 3 | 0.86 | yes
sram_budget: First write beat after a read or an idle cycle, setup at the SRAM | 4.05 | yes
sram_budget: Read followed at once by a write, SRAM released before the FPGA drives | 0.56 | no, never issued
sram_budget: Read, idle cycle, write, SRAM released before the FPGA drives | 11.67 | yes
sram_budget: Write followed at once by a read, FPGA released before the SRAM drives | -3.56 | no, never issued
sram_budget: Write, idle cycle, read, FPGA released before the SRAM drives | 7.55 | yes
```

In the rate sessions the latency with the engine hold past the release
time left in (merge hold and pending wait taken out) was 1,687 to 4,300 ns
in `rates_full` and 1,688 to 14,798 ns in `rates_snapshot`, where 2,441 of
82,012 records reached their shard queue more than 2 cycles after their
release time, at most 13,100 ns after it. The specification counts that
hold as output queueing, so the item passes; the cause is in the design
(README, Known issues). The worst paths of the four seeds are in
`runs/pnr-16.md`.

Not part of the release run: the full second of the time base (passed on
afd78e0, below), the Murphi planted bugs and the 200,000-key fill
(`runs/murphi.md`, `runs/engine-fill.md`) and the engine out of context
(`runs/engine-ooc.md`, run I2 on afd78e0). Hold was judged from nextpnr's
report alone.

## Release 1.1 candidate: commit afd78e0

`make release` ran on a clean clone of commit afd78e0 in
`/var/cache/gabardine-md/rel11-clone`, whose `build/` began empty, from
07:58 UTC, unsplit. Ten items passed and two failed. The logs were on a
machine that has since been replaced; the figures were read from them
before that.

| Item | Result | What it showed |
|---|---|---|
| synth | pass | netlist built |
| ci | pass | every CI stage, all 56 sessions match, no listed session miss; the engine testbench with 3 listed misses |
| model | pass | pipeline and protocol Murphi models |
| pnr-seeds | pass | run 15 (`runs/pnr-15.md`) |
| timing | pass | committed seed 2 met, other seeds met 3 of 3, no hold or minimum-delay violation reported |
| crossings | pass | 3,509 crossing inputs in the netlist, 0 failures |
| fourstate | pass | every control output known 25 us after the last reset release |
| netlist-smoke | fail | Verilator refused the netlist: "tristate in top-level IO" on the TRELLIS_IO BIDIR cells of the SRAM DQ pins, which the DQ enables in the I/O logic brought |
| coverage | pass | 98.8% of RTL lines (3,241 of 3,282) |
| rates | fail | `rates_full`, `rates_sustained` and `rates_burst` pass; `rates_snapshot` passed every rate, drain and latency check (82,012 records, 1,688 to 1,707 ns with the waits taken out) but failed "every late queue write has a cause in the engine trace", with 3 of 2,441 late writes (44, 78 and 889 ns) without one |
| bitstream | pass | 1,579,164 bytes from seed 2 |
| flash | pass | the upgrade touches only its own sectors |

Both failures are in the release checks, not in the design:

- netlist-smoke: `tb/netlist/prepare_netlist.py` now writes each
  bidirectional pad as its driver and receiver assignments (commit
  412b9ea). Run by hand on that change, the smoke session on the netlist
  passed ("variant: smoke pass, 1 passed").
- rates: the rate probe did not trace the act step's wait for shard-queue
  room, and `rates.py` looked for a probe restart only after acceptance
  and for one probe stream of 16 reads. Rerun with the probe and script
  of commit d853897, the same session put the three writes down to a
  1.3 us wait for shard-queue room (889 ns), a probe restart one cycle
  before acceptance (78 ns) and four probe streams of 7 to 11 reads (44
  ns), and passed 11 of 11 checks.

The RTL of d853897 equals that of afd78e0; between them only the netlist
preparation, the rate probe, the rate script, a new release item
(`sram-budget`) and documents changed.

## Release 1.1 rerun: commit d853897, not complete (superseded by the run on ce73c85)

`make release` ran on a clean clone of d853897 in
`/var/cache/gabardine-md/rel12-clone`, whose `build/` began empty, from
17:08 UTC, unsplit. At 18:43 UTC, when this record was written, seed 1 of
`pnr-seeds` was still routing, so the items that follow it (timing,
crossings, sram-budget, bitstream, flash) had not run:

| Item | Result | Seconds | What it showed |
|---|---|---|---|
| synth | pass | 398 | netlist built |
| fourstate | pass | 302 | every control output known 25 us after the last reset release |
| model | pass | 446 | both Murphi models |
| rates | pass | 1,741 | `rates_snapshot` 8.298 M records/s into the engine, 1,707 ns at most with the waits taken out, every late queue write with a cause; `rates_full` 8.200 M/s; `rates_sustained` and `rates_burst` pass |
| ci | fail | 1,963 | every unit testbench and session stage passed ("units failed: none"), but the pytest stage stopped with "No module named pytest" |
| coverage | pass | 3,835 | 98.8% of RTL lines |
| netlist-smoke | pass | 3,877 | the smoke session on the synthesized netlist passes with the pad fix |
| pnr-seeds | not finished | | seeds 2, 3 and 4 routed (4,652, 4,808 and 4,409 s) and met every clock with the figures of run 15; seed 1 still routing |

The ci item failed in the release set-up, not in the design: `make
release` was started without `PYTHON`, so the ci item used the machine's
`python3`, which on this replaced machine has no pytest. `.ci/run` makes
its own environment with pytest, and `make release` needs
`PYTHON=<environment with pytest>` likewise (`scripts/release/README.rst`).

`scripts/release/sram_budget.py`, run by hand on seed 2's nextpnr output
of this run (`build/pnr-seed2.out`; the io_delays lines go to nextpnr's
standard output, not to its log, so the release item now reads that
file), passed: every ODDRX1F route 0.100 ns (95 SRAM outputs), every pad
to IDDRX1F 0.050 ns (72), every DQ enable from its tristate register to
the pad 0.050 ns (72), and the rows 4.74, 2.97, 6.41, 0.86, 4.05, 11.67
and 7.55 ns for those the controller uses; read-to-write back to back
0.56 ns and write-to-read back to back -3.56 ns, neither issued.

Not part of the release run: the full second of the time base (below),
the Murphi planted bugs and the 200,000-key fill (`runs/murphi.md`,
`runs/engine-fill.md`), and the engine out of context
(`runs/engine-ooc.md`, runs I1 and I2).

### Full second of the time base on afd78e0

`make host-second` ran on a clean clone of afd78e0 from 11:20 UTC and
passed: "group time complete at 2000794.036 us, 14 checks, 0 failed",
14 of 14 checks, in 14,347 s.

## Release 1.0: commit 4c51386

`make release` ran on a clean clone of commit 4c51386 in
`/var/cache/gabardine-md/release3-clone`, whose `build/` began empty, from
01:10 UTC, unsplit: synthesis first, then the items side by side as the
`release` target runs them. The items and their verdicts:

| Item | Result | Seconds | What it showed |
|---|---|---|---|
| synth | pass | 318 | 36,897 LUT4, 38,742 flip-flops, 151 DP16KD, no undriven net |
| ci | pass | 1,706 | every CI stage; 44 of 45 sessions match, `lost_pending` a listed miss; the engine testbench's `far/latency` a listed miss |
| model | pass | 180 | pipeline and protocol Murphi models |
| pnr-seeds | pass | 3,758 | every clock met on seeds 2 (committed), 1, 3 and 4 |
| timing | pass | 1 | committed seed 2 met, other seeds met 3 of 3, no hold or minimum-delay violation reported |
| crossings | pass | 5 | 27 clock pairs within their bounds on seed 2, 3,507 crossing inputs in the netlist, 0 failures |
| fourstate | pass | 172 | every control output known 25 us after the last reset release |
| netlist-smoke | pass | 2,715 | the smoke session on the synthesized netlist matches the model |
| coverage | pass | 3,552 | 98.7% of RTL lines (3,049 of 3,090) against 90% |
| rates | pass | 1,120 | `rates_full` 8.200 M records/s into the engine, latency with the waits taken out 1,687 to 1,707 ns (19 ns spread); `rates_sustained` and `rates_burst` pass |
| bitstream | pass | 0 | 1,540,366 bytes from seed 2 |
| flash | pass | 0 | the upgrade erases sectors 0 to 23 of its slot and leaves the golden image and jump table unchanged |

```
seeds: committed seed 2 met: yes, other seeds met: 3 of 3
crossings: routed log: 27 clock pairs ok, 0 failed
coverage: RTL line coverage 98.7% against the 90% target: PASS
12 passed, 0 failed
```

Synthesis gave the same netlist as the run on 89d62f4 below, byte for byte
(`cmp` of the two `gmd_top.json` files), because only release-check
scripts changed between the two commits, so place and route gave the same
figures as run 14 (`runs/pnr-14.md`) on every seed.

A first attempt at this rerun, on commit 514a76c, was stopped during its
first items when the coverage failure of the run below was traced, and
restarted on 4c51386 with both fixes.

Not part of the release run: the full second of the time base (`make
host-second`, about five hours, see the README), the Murphi planted bugs,
the 200,000-key fill and the engine out of context (`runs/engine-ooc.md`,
run L1 on the same engine RTL, 6fa6e5c). Hold was judged from nextpnr's
report, and the routed delay of the SRAM output enables was not read.

## Run on commit 89d62f4

`make release` ran on a clean clone of commit 89d62f4 with an empty
`build/`, from 23:59 to 01:09 UTC, unsplit, with the items side by side
after synthesis. Ten items passed and two failed, both in the release
checks rather than in the design:

| Item | Result | Seconds | What it showed |
|---|---|---|---|
| synth | pass | 388 | 36,897 LUT4, 38,742 flip-flops, 151 DP16KD |
| ci | pass | 1,648 | every CI stage; 44 of 45 sessions, `lost_pending` a listed miss |
| model | pass | 171 | pipeline 566,513 states, protocol 1,746,496 states |
| pnr-seeds | pass | 3,744 | every clock met on all four seeds (run 14, `runs/pnr-14.md`) |
| timing | pass | 2 | committed seed 2 met, other seeds met 3 of 3, no hold violation reported |
| crossings | fail | 4 | reg_clk to the `irq_n` pin 8.43 ns, judged by the reset row's 8.0 ns bound |
| fourstate | pass | 150 | every control output known 25 us after the last reset release |
| netlist-smoke | pass | 3,190 | the smoke session on the synthesized netlist |
| coverage | fail | 3,858 | 98.7% of RTL lines, but the output unit's flush testbench left no result under the coverage build |
| rates | pass | 1,162 | `rates_full`, `rates_sustained` and `rates_burst` meet their rate, backlog, drain and latency checks |
| bitstream | pass | 0 | 1,540,366 bytes from seed 2 |
| flash | pass | 0 | the upgrade erases sectors 0 to 23 and leaves the golden image and jump table unchanged |

The crossing check tried its rows in order, and the reset row
(`reg_clk,*,u_resets.*`, 8.0 ns) matched the output path from the
clock-presence flags in `u_resets` to `irq_n` before the port row
(33.3 ns) could. The same row also set the tightest bound for every
reg_clk path to a pin. Commit 514a76c gives the reset and snapshot-request
rows their destination domains, so a path to a pin is judged by its port
row. Run on the four routed logs of this run, the check then passes on
every seed.

The coverage item runs each unit testbench through a Verilator wrapper
that moves the linked binary aside and puts a launcher in its place. The
output unit builds its flush testbench twice in one folder, and at the
second build Verilator linked nothing, so the wrapper moved the launcher
over the real binary and the testbench produced no output. In CI the same
testbench passes. Commit 4c51386 keeps the launcher when the binary is
already one; the two flush-testbench builds were then run through the
wrapper by hand and both passed.

## Earlier run on commit aaee70c

`make release` was started at 18:15 on a clean clone of commit aaee70c in
`/var/cache/gabardine-md/release-clone`, whose `build/` began empty. It ran
the items `ci`, `model` and `pnr-seeds` one after another. To fit the
session, the `make release` process was then stopped and the remaining
items were started side by side at 19:59 in the same clone, each through
`scripts/release/item.sh` as `make release` calls it, with the same
commands. The items and their verdicts:

| Item | Result | Seconds | What it showed |
|---|---|---|---|
| ci | pass | 2,669 | `make ci`, every stage, run without `-j` |
| model | pass | 94 | both Murphi models |
| pnr-seeds | fail | 3,470 | state_clk 89.86, 91.87, 99.42 and 93.99 MHz; tx_clk 116.90, 109.03, 111.22 and 109.69 MHz; every other clock met |
| timing | fail | 2 | seed 1 misses state_clk by 0.14 MHz and tx_clk, no seed meets every clock |
| crossings | pass | 6 | 3,596 crossing inputs in the netlist, 0 failures |
| fourstate | fail | 11 | Icarus could not compile the converted netlist (`$bwmux` cells) |
| netlist-smoke | fail | 418 | the top-level testbench's ECC planting reaches `u_engine.pool` by name, which the synthesized netlist does not keep |
| coverage | not finished | | still running its unit testbenches when this record was written (the sessions part had finished); the figure of record is 98.6% on 6c5aa43 (`runs/coverage.md`) |
| rates | pass | 885 | `rates_full`, `rates_sustained` and `rates_burst` match the model and meet their rate, backlog, drain and latency checks |
| bitstream | fail | 0 | nextpnr exits with an error when a clock misses, so `scripts/pnr.sh` packed no bitstream for seed 1 |

What followed from it:

* The four-state run. `scripts/release/fourstate.sh` now maps bit-wise
  multiplexers to gates (`bwmuxmap`) before writing the netlist for
  Icarus. The run then showed `irq_n` unknown for 43 ns after the last
  reset, because the receive-clock presence check read synchronizers and
  a reset synchronizer that had no power-up value in simulation. The
  synchronizers now start at their reset value and the reset synchronizer
  in reset, as the device's flip-flops do, and the presence check's
  counters start at zero; the four-state run then passes (commit
  db2cd81, `scripts/release/fourstate.sh --out build/lead/fourstate`). The same failure was reproduced on commit 1beed8a with the
  fixed script, so the fault was already present in that commit.
* The timing of run 8 and run 9 (`runs/pnr-8.md`, `runs/pnr-9.md`), made
  on later commits, supersedes this item's figures.
* The netlist smoke session and the bitstream remain failing items, listed
  in the README's known issues.

The release is therefore not complete: the timing rule, the netlist smoke
session and the bitstream fail, and no `make release` has run end to end on
one commit without being split.
