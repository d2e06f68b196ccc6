# Table fill through the state engine

The instrument table holds 524,288 slots for 200,000 instruments, a load of
0.38, and a key that finds neither itself nor an empty slot within 32 probes
is refused. The specification (State engine, Probing) expects no refusal
while 200,000 keys are placed (3.7 x 10^-7 per insert) and a largest
displacement near 22. This record checks both figures through the RTL engine
and through the hash alone.

You repeat the run with `tb/unit/engine/fill.sh`. It builds the engine
testbench with a short sweep over a zeroed SRAM, writes 200,000 keys of each
kind with `tb/unit/engine/fill.py keys` (half on each venue, random or
consecutive instrument IDs, seed 1), and inserts each fill back to back into
its own simulation (`+test=fill`). The testbench then reads beat 0 of every
slot from the SRAM model, and `fill.py check` decodes the quotient and the
displacement, inverts the hash and compares the slot of every key with a
Python fill of the same keys in the same order. Refusals are taken from the
engine's REFUSALS strobes. Last, `fill.py survey` fills the table through
`gmd_model.formats.key_hash` alone, four times with random and four times with
consecutive IDs. CI runs the first 50,000 keys of the random fill in
`tb/unit/engine/run.sh`.

## Result

The run was made on a clean export of commit eb54cdf, which carries the
engine that streams its probe reads. Both fills place every key, in the slot
that the Python fill predicts, and no key is refused.

| Fill | Keys | Refused | Largest displacement | Differences from Python | Cycles a key |
|---|---|---|---|---|---|
| random, RTL | 200,000 | 0 | 19 | 0 | 8.03 |
| consecutive, RTL | 200,000 | 0 | 16 | 0 | 8.03 |

```
fill: 200000 keys sent, 200000 stored, 0 refused, largest displacement 19
fill: model placed 200000 of 200000 keys, 0 refused, largest displacement 19, 1.309 probes a key
fill: 0 differences
```

The eight fills through the hash alone agree with the specification's
figures (1.31 probes on average, 1.3% of keys beyond 4 probes, 0.094% beyond
8 and 0.0025% beyond 16).

| Kind | Seed | Refused | Largest | Probes | Over 4 | Over 8 | Over 16 |
|---|---|---|---|---|---|---|---|
| random | 1 | 0 | 19 | 1.309 | 1.271% | 0.108% | 0.0025% |
| random | 2 | 0 | 20 | 1.306 | 1.250% | 0.105% | 0.0035% |
| random | 3 | 0 | 24 | 1.312 | 1.265% | 0.119% | 0.0030% |
| random | 4 | 0 | 18 | 1.306 | 1.230% | 0.104% | 0.0035% |
| consecutive | 1 | 0 | 16 | 1.310 | 1.257% | 0.106% | 0.0015% |
| consecutive | 2 | 0 | 19 | 1.310 | 1.311% | 0.102% | 0.0020% |
| consecutive | 3 | 0 | 18 | 1.308 | 1.270% | 0.111% | 0.0010% |
| consecutive | 4 | 0 | 19 | 1.308 | 1.238% | 0.092% | 0.0010% |

The largest displacement over the ten fills is 16 to 24, so the figure of 22
in the specification is one draw of a spread, not a bound.

## Latency during the fill

The fill also runs the fixed-latency check on every insert, because each
insert is released on arrival with FIRST. On eb54cdf (RELEASE_DELAY 100)
199,999 of 200,000 inserts in each fill left exactly 100 cycles after
acceptance. The remaining one waited behind a slower insert and left within
the bound that the testbench allows for the work ahead of it.

The same random fill on the engine before the rewrite (commit 1beed8a,
RELEASE_DELAY 56, with a working copy of this testbench made before eb54cdf) placed the keys
identically and refused none, but 108,803 inserts left late, up to 600
cycles after acceptance, because every probe after the first went back to
issue.

| Engine | Refused | Largest displacement | Exactly RELEASE_DELAY | Late |
|---|---|---|---|---|
| before the rewrite (1beed8a) | 0 | 19 | 91,197 | 108,803 |
| streamed probes (eb54cdf) | 0 | 19 | 199,999 | 1, within the bound |

## Probe window of 18 slots

The probe-window change of commit f0844c4 (`runs/latency.md`, section
Release delay and probe window, not adopted) refuses a key that fits
nowhere in 18 probes. Both fills ran on that commit with the simulation commands of
`fill.sh`, on the short-sweep testbench that `tb/unit/engine/run.sh`
builds, which differs from the one of `fill.sh` only in its colliding-key
file. `fill.py check` compared every slot with a Python fill under the same
window.

| Fill | Keys | Refused | Largest displacement | Differences from Python | Exactly RELEASE_DELAY | Late |
|---|---|---|---|---|---|---|
| random, window 18 | 200,000 | 2 | 17 | 0 | 199,992 | 6, within the bound |
| consecutive, window 18 | 200,000 | 0 | 16 | 0 | 199,993 | 7, one of them 15 cycles beyond the bound |

```
fill: 200000 keys sent, 199998 stored, 2 refused, largest displacement 17
fill: model placed 199998 of 200000 keys, 2 refused, largest displacement 17, 1.309 probes a key
FAIL latency at cycle 1679966: instrument 577189762 seq 1 with 3 probes left 121 cycles after acceptance, 15 beyond the work of the operations ahead
```

The same two fills were run on the engine of 5562ffe, which is that of
release 1.0 with a window of 32, with the same commands on the testbench
of commit 0f12f10. Every slot matched the Python fill and no key was
refused, and the consecutive fill failed its latency check on the same
insert, so the failure is not caused by the window. It was not seen on
eb54cdf and its cause was not traced.

| Fill | Keys | Refused | Largest displacement | Differences from Python | Exactly RELEASE_DELAY | Late |
|---|---|---|---|---|---|---|
| random, window 32 | 200,000 | 0 | 19 | 0 | 199,993 | 7, within the bound |
| consecutive, window 32 | 200,000 | 0 | 16 | 0 | 199,993 | 7, one of them 15 cycles beyond the bound |

```
FAIL latency at cycle 1680081: instrument 577189762 seq 1 with 3 probes left 121 cycles after acceptance, 15 beyond the work of the operations ahead
```

The refusals of each window were counted by placing the eight survey fills
with `fill_keys` and `place` of `fill.py`, with `PROBE_LIMIT` set to each
window in turn. That script was run once and not kept. The columns give
the keys refused by windows of 16 to 32 slots.

| Fill | 16 | 17 | 18 | 19 | 20 | 22 | 32 |
|---|---|---|---|---|---|---|---|
| random, seed 1 | 5 | 3 | 2 | 1 | 0 | 0 | 0 |
| random, seed 2 | 7 | 5 | 4 | 3 | 1 | 0 | 0 |
| random, seed 3 | 5 | 4 | 2 | 1 | 1 | 1 | 0 |
| random, seed 4 | 7 | 3 | 2 | 0 | 0 | 0 | 0 |
| consecutive, seed 1 | 3 | 0 | 0 | 0 | 0 | 0 | 0 |
| consecutive, seed 2 | 3 | 3 | 2 | 1 | 0 | 0 | 0 |
| consecutive, seed 3 | 2 | 1 | 1 | 0 | 0 | 0 | 0 |
| consecutive, seed 4 | 2 | 2 | 1 | 1 | 0 | 0 | 0 |

A window of 18 refuses 1.75 keys in a fill of 200,000 on average, against
none with 32, and each refused instrument stays refused for as long as the
table holds its neighbours.

## Not checked

A fill was not run past 200,000 keys, so the refusal rate itself (about one
in 2.7 million inserts at load 0.38) was not observed. The fills insert each
key once, so lookups of stored keys at full load are covered only by the
Python figures, not by the RTL. The slot dump assumes that the 64 data bits
of a beat sit above its 8 check bits, which the data formats do not state.
