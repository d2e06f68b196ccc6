# Murphi models of the state engine

Two rumur models check the instrument state engine before its RTL. The
protocol model (`model/murphi/protocol.m`) follows one instrument through the
table of *Processing rules*, *Instrument state engine*, with records arriving
on the A and B lines of one venue in any order, with loss and late marking.
The pipeline model (`model/murphi/pipeline.m`) runs the engine pipeline one
state_clk cycle per step, with the SRAM read latency, the in-flight table,
probing, the pool and the gap-timer expiries.

## Running the models

You run both with `make model`. Each model is translated by rumur, compiled
with `gcc -std=c11 -O2 -mcx16` and run under a 300 s limit by
`model/murphi/check.sh`, which writes one line per model to
`model/murphi/RESULTS`. A model is PASSED only when the verifier explores the
whole state space and prints `No error found`. A missing tool, a rejected
model, a compile error, a time-out or a log without a state count gives
FAILED. The verifier logs and any counterexample trace are placed in
`build/model/`.

`make model-planted` runs `model/murphi/plant.py`, which applies each planted
bug and each reachability cover to a copy of a model under
`build/model/planted/`, runs it, and checks the verdict and the message. It
ends with the line `N passed, N failed`.

Tools: rumur v2025.02.02-1 (Debian package), gcc 12.4.0, 15 verifier
threads.

## Results

| Model | Size | States | Time (s) | Result |
|---|---|---|---|---|
| pipeline | 3 keys, 3 slots, 5 messages, 4 in-flight entries, latency 6 | 1,701,694 | 41.2 | PASSED |
| protocol | 1 instrument, updates 1 to 5, LIST_CAP 3, pool of 2, timer queue of 2 | 1,746,496 | 21.2 | PASSED |

```
model: pipeline PASSED 1701694 41.2
model: protocol PASSED 1746496 21.2
```

The times were taken on a shared machine with a load average near 22. An
earlier run of the same models at a load average near 37 took 72.1 s and
29.2 s. Most
of each run is spent proving the liveness property after the state space
has been explored. With six updates the protocol model has 21,454,898
states and took 297 s, so five is the size that stays inside the limit.

## Protocol model

Each of the five updates is sent on both lines. The merger takes the copies
in any order, and at any point the lines can stop, which loses every copy
still on them. A copy lost early behaves as one that is never taken, so
this one rule covers every pattern of loss. A copy older than the newest
update already taken is always LATE, and any other copy may be LATE as well, because other
instruments can have moved the released timestamp past it. The merger drops
a copy when it matches the last record taken from the other line, and a
separate rule lets another instrument's record come between them. Every
push to the gap-timer queue may find the queue full, because the queue is
shared by all instruments.

| Check | How |
|---|---|
| no update released twice | error on a second release of a sequence |
| released sequences consecutive | every update and every gap notice must start at the sequence that follows the last output |
| deferred records follow their fill | a deferred release must come after an update or notice of the same operation |
| released on arrival in timestamp order | an update released on arrival is never older than the newest taken |
| per-line accounting | taken minus released, duplicates and gap discards equals the records the line has pending, after every step |
| duplicates counted as duplicates | a copy of a released or pending update must never count as a gap discard |
| unexpected message | an update that no row matches, a timer expiry for a key not in the table, a gap notice of length 0, or a declared gap with nothing pending is an error |
| no deadlock | from every state, a state is reachable in which nothing is pending or a copy is still on a line, so once the lines stop the timers alone drain the list |

The model leaves out refusals, shard moves, the 65,535 saturation of the gap
length, the 32-bit serial wrap and the 13-bit timer tag (tags hold the whole
expected sequence). Timestamps are represented by sequence order, and
heartbeats, the watermarks and the reorder buffer are replaced by the free
arrival order above.

## Pipeline model

Keys 1 and 2 hash to slot 0 and key 3 to slot 1, so the second of keys 1
and 2 probes into the home slot of key 3 and can end in slot 2. The merger
offers five records of any key and kind (in order, ahead, below E). Expiry
operations come from a one-entry timer queue whose deadline can pass at any
cycle. A read command is one bus cycle, a write is two beats, and writes
take the bus first. A pool operation holds the decision stage and the issue
for 2 cycles. The shard queue can lack room at any cycle, which holds the
decision stage. Read data that arrive while the decision stage is held stay
in the in-flight entry.

| Check | How |
|---|---|
| slot ownership | at most one undecided operation per slot, at every step |
| data | at its decision, each operation must see exactly the slot state of a shadow updated in decision order |
| order | no operation is decided while an older one on the same slot is undecided |
| pool | at most one pool operation at a time |
| placement | a key holds at most one slot, and the SRAM equals the shadow when the table is empty |
| no deadlock | from every state, a state with an empty table, no offer, no timer and an idle pool is reachable |

The model leaves out the split of a slot into its tag and sequence beats
(one read command stands for both, which brings operations closer together
and so makes collisions more likely), the quotient compare (keys are
compared whole), refusals (3 keys never fill 3 slots), ECC, shard moves and
record content. The expected sequence stands for the whole slot content
that an operation changes.

## Finding: late copy of a pending update

With the rows in the order of the rules as written, the protocol model
stops after 5,265 states:

```
copy of a released or pending update counted as a gap discard
Rule "merger takes a record", line: line_t_1, s: 1, late: false, crowded: false fired.
Rule "merger takes a record", line: line_t_1, s: 4, late: false, crowded: false fired.
Rule "merger takes a record", line: line_t_1, s: 2, late: true, crowded: false fired.
Rule "merger takes a record", line: line_t_0, s: 4, late: true, crowded: false fired.
```

Update 4 is pending behind the missing 3 (2 came late and was covered by a
late notice) when its copy from the other line arrives marked LATE. The
merger does not drop the copy, because the last record taken from the
other line is 2. The row `LATE, s > E` matches before
`s > E, s already pending`, so the copy counts in GAP_DISCARDS while the
original is still to be released. The accounting identity still holds, but
the A/B duplicate is not counted as a duplicate. The row
`s > E, s already pending` must be checked before the two LATE rows. The
model has this order and passes. `tests/cases/murphi-late-copy-of-pending.txt`
replays the same situation at the engine input, with update 3 pending
behind a lost 2 and a late copy of 3 after 4 has been taken.

## Pipeline result

The pipeline model finds no violation of the pipeline rules as written.
With forwarding from a decided entry removed it still passes (1,517,490
states in 42 s). Because writes take the bus first, a decided entry has
issued its last write beat before any later read can issue, so forwarding only saves
the two write cycles. It also follows that a slot never has two decided
entries, and the model checks this as an invariant. This holds only if the
SRAM PHY keeps command order, so that a read issued after the last beat of
a write to the same address returns the written data.

## Decisions

These points are open in the rules, and the models take them as follows.

| Point | Decision in the models |
|---|---|
| row order for a late copy of a pending update | `s > E, s already pending` before the LATE rows (above) |
| last gap after an insert | a LATE insert sets the last gap to `(s, 1)`, like `LATE, s = E`, so its copy counts as a gap discard. Any other insert sets the length to 0 |
| operations that change nothing | a duplicate, a stale expiry and a probe that passes a slot free their entry at the decision without a write |
| probe to the next slot | the operation leaves the entry of the passed slot, and issues again at the next slot before new work, as the youngest entry |
| read data during a stall | data that arrive while a pool operation or a full shard queue holds the decision stage stay in their in-flight entry |
| in-flight compare timing | the issue stage compares with the table as registered at the start of the cycle |
| entry lifetime | an entry is freed when its last write beat is issued |
| expiry against a waiting message | either may issue first, and the model checks both |

The 13-bit timer tag is not modeled. With GAP_TIMEOUT_US at its maximum of
500,000, a stale entry can meet a new gap whose E has the same 13 low bits
once the instrument has advanced E by a multiple of 8,192 within the
timeout (16,384 updates per second is enough), and that gap is then declared
before its own timeout. The reference model must use the same 13-bit
compare.

## Planted bugs and covers

Each planted bug is one edit to a copy of a model. Every bug below is
caught, and the forwarding row passes as explained above. The verifier is
multithreaded and stops at the first error, so the state count at a failure
changes a little from run to run.

| Bug | Model | Expected | Result |
|---|---|---|---|
| no stall on an undecided entry | pipeline | FAILED | slot ownership violated after 72 states |
| forwarding returns the SRAM word | pipeline | FAILED | stale slot state after 1,847 states |
| expiry issued without the in-flight compare | pipeline | FAILED | slot ownership violated after 122,577 states |
| forwarding removed | pipeline | PASSED | 1,517,490 states, no error |
| LATE rows before `s already pending` | protocol | FAILED | gap discard of a pending copy after 5,265 states |
| no timer push when E changes | protocol | FAILED | liveness violated after 1,712,168 states |
| no pending run after a late notice | protocol | FAILED | pending update below E after 676 states |

The covers turn each row or hazard into an error and expect the model to
reach it. They are the rows of the protocol table (merger copy, late
insert, in the last gap, duplicate, pending copy, LATE at E, LATE ahead,
pool full, list cap, full timer queue, timer expiry and stale expiry) and,
in the pipeline, forwarding, a probe to the next slot, a declaring and a
stale expiry, a full timer queue, a full in-flight table, data held during
a pool operation and during a full shard queue, and a key placed in slot 2.
The last run of `make model-planted` took 3 min and ended with
`28 passed, 0 failed`.

## What failed or was not checked

The first protocol run with the rows as written failed as described above.
The protocol model first lost each copy by its own rule. It passed with
12,942,154 states in 142 s in one run and 207 s in a later one on the
shared machine, too close to the 300 s limit. The single rule that stops the lines gives
the same reachable engine states and cut the run to the figures above.
A cover run with a timer queue of 2 in both models showed that five updates
never fill it, so the pipeline model now uses one entry and the protocol
model lets every push find the shared queue full. Refusals, shard moves,
ECC, the beat split of a slot and the 13-bit tag compare are outside both
models and must be covered by the engine testbench.
