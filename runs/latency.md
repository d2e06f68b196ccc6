# Latency of every record

This run measures the latency of design review item R3 on every update of the
three long rate sessions. It ran on commit b3e7e68 (an export of that commit,
with the engine of commit 5222878), and the figures come from
`scripts/release/rates.py` of commit 20d74cc on the same session folders.

## Method

The probe in `tb/unit/engine/rate_probe.sv` writes the time of every acceptance
by the engine and every record written to a shard queue to `engine.trace`.
`rates.py` joins them with the input frames and the captured shard frames by
line, packet sequence number and message index. For each update it takes the
end of the last byte of its packet at the receive pins and the first byte of its
record at the transmit pins, and takes out the three waits of the specification
(section Latency):

| Wait | Taken as |
|---|---|
| Merge hold | the record's `hold` field, in state_clk cycles |
| Pending wait | for a deferred record, acceptance to its write into the shard queue |
| Output queueing | the write into the shard queue to the start of its frame, plus 288 ns for each record ahead of it |

With these definitions the remainder is the queue write plus the 464 ns frame
header, less the packet end, the hold and the pending wait. The figure with the
merge hold left in adds the hold back, because the record does not separate the
engine wait from the wait for the other lines. The pins-only row is the earlier
method, on frames that found the transmit MAC idle, and includes the crossing
into tx_clk.

## Results

| Session, updates | Waits taken out, min to max | Spread | Hold left in, min to max | Pins only, idle MAC |
|---|---|---|---|---|
| rates_burst, 4,189 | 1,198 to 1,216 ns | 18 ns | 6,059 to 35,578 ns | 1,269 to 1,292 ns |
| rates_sustained, 42,303 | 1,198 to 1,217 ns | 19 ns | 6,021 to 31,557 ns | 1,270 to 1,295 ns |
| rates_full, 73,984 on arrival | 1,198 to 692,814 ns | 691,615 ns | | |
| rates_full, 2,528 deferred | 577 to 690,602 ns | 690,025 ns | | |

rates_burst and rates_sustained meet 2 us and 100 ns with the waits taken out,
and miss both with the hold left in, as the specification expects. Histogram of
rates_sustained with the waits taken out:

| Latency, ns | Updates |
|---|---|
| 1,190 to 1,200 | 841 |
| 1,200 to 1,210 | 29,358 |
| 1,210 to 1,220 | 12,104 |

rates_full misses both limits. Its histogram has bands about 190 ns apart,
one for each further probe, and a tail of records that waited longer than the
`hold` field can count:

| Latency, ns | Updates |
|---|---|
| 570 to 580 | 97 |
| 1,200 to 1,210 | 13,743 |
| 1,210 to 1,220 | 6,949 |
| 1,350 to 1,360 | 5,817 |
| 1,540 to 1,550 | 3,142 |
| 1,730 to 1,740 | 1,771 |
| 1,910 to 1,920 | 1,184 |
| 692,810 to 692,820 | 2 |

## Findings

1. At full table load the fixed release delay does not hide the probe count.
   In the engine of commit 5222878 each further probe costs about 17 cycles
   (189 ns) after acceptance, so displaced keys leave one band later per probe.
2. The `hold` field saturates at 65,535 cycles (728 us). Once the engine falls
   behind (see the full-load run record), holds pass that figure and the
   latency less the hold is no longer the fixed remainder.
3. Deferred records come out about 620 ns below the records released on
   arrival, because the pending wait as defined runs to their own queue write
   and the release delay is not applied to them. The specification's definition
   therefore gives a spread above 100 ns whenever a deferred record is released,
   independent of the engine's speed.

## Not checked

The queue write is taken at the engine's output handshake, one or two state_clk
cycles ahead of the formatter's write, which is the same for every record. The
streamed-probe engine has not been measured. Each session ran once, on its
committed seed.
