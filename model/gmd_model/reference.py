# Reference model of the replay engine

import bisect
import heapq
import os
from collections import deque
from dataclasses import dataclass, field, replace

from . import formats
from .formats import (FLAG_DEFERRED, FLAG_FIRST, FLAG_LATE, KIND_GAP, KIND_HEARTBEAT,
                      KIND_RESET, KIND_SNAPSHOT, KIND_UPDATE, LINES, MASK32, MASK64, SHARDS,
                      Record, seq_diff)
from . import session as session_io

# pipeline allowances, ns
ARRIVAL_NS = 1200          # last FCS byte at the pins to the packet readable in the reorder buffer
ENGINE_NS = 500            # merger take to the first record written to the shard queue
ENGINE_OP_NS = 4 * formats.STATE_CYCLE_NS
ENGINE_RECORD_NS = 2 * formats.STATE_CYCLE_NS
SPI_WRITE_NS = 6600        # 48 SCLK bits at 7.5 MHz and the chip-select gap
CONFIG_DELIVERY_NS = 1000
LOCAL_TIME_LAG_NS = 1000   # local-time snapshot into state_clk
RESET_PULSE_NS = 1000
FLUSH_NS = 2000            # flush handshake after a reset ends
CLOCK_LOSS_NS = 1000       # no receive-clock edge for this long holds the rx reset

# guards, ns
GUARD_MERGE_NS = 10_000
GUARD_LATE_NS = 5_000
GUARD_REORDER_NS = 10_000
GUARD_GAP_NS = 50_000
GUARD_ORDER_NS = 10_000
GUARD_RESET_NS = 20_000
GUARD_PPS_NS = 10_000
GUARD_OVERFLOW_RECORDS = 64
GUARD_OVERFLOW_NS = 20_000
GUARD_FLIP_NS = 20_000
GUARD_RECOVERY_WRITE_NS = 10_000
# An operation that meets an uncorrectable beat must not find its key among the
# engine's 8 recent decisions, whose copy it would take instead of the read
GUARD_RECENT_DECISIONS = 16

# Check bits of a stored word: bits 7:0 of an SRAM beat, and bits 7:0 of each
# 72-bit group of the pool's record store
SRAM_CHECK_BITS = 8
POOL_GROUP_BITS = 72
SLOT_MASK = (1 << formats.SLOT_BITS) - 1
ECC_COUNTERS = {1: "ECC_CORRECTED", 2: "ECC_UNCORRECTABLE"}
# The design delivers an offset about 0.5 us before the model does, and the
# decoder takes it at the first payload byte, 0.5 us after the frame start. A
# frame that starts from 1.2 us before to 0.2 us after the model's delivery can
# take either offset. Each write queued ahead moves the design 0.19 us later,
# because the testbench's SPI write is that much longer than SPI_WRITE_NS.
GUARD_OFFSET_NS = 3_000

FULL_SWEEP_NS = 11_650_000  # 2^20 beats at 90 MHz

PPS_LIMIT_NS = 60_000
PPS_TIMEOUT_NS = 1_600_000_000

INF = float("inf")


@dataclass
class Violation:
    kind: str
    time_ns: float
    detail: str
    venue: int = None
    packet_seq: int = None
    delay_ns: float = 0.0
    line: int = None

    def text(self):
        where = ""
        if self.venue is not None:
            where = f" (venue {'XY'[self.venue]} packet {self.packet_seq})"
        return f"{self.kind} at {self.time_ns / 1000:.3f} us: {self.detail}{where}"


@dataclass
class Head:
    record: Record
    readable: float
    arrival: float
    venue: int
    packet_seq: int


@dataclass
class Instrument:
    key: int
    slot: int
    expected: int
    shard: int
    pending: list = field(default_factory=list)      # sorted [(seq distance key, seq, record)]
    gap_first: int = 0
    gap_length: int = 0
    last_change: float = -INF
    recovering: bool = False


@dataclass
class Output:
    record: Record
    time_ns: float
    op: int


class Config:
    def __init__(self):
        self.registers = dict(formats.RESET_VALUES)
        for line in range(LINES):
            self.registers[formats.reg_line_config(line)] = 1 | (formats.line_venue(line) << 1)
        self.shard_table = [index & 3 for index in range(1 << formats.SHARD_TABLE_BITS)]
        self.time_armed = False
        # OFFSET_LO waits in the register file until OFFSET_HI delivers both words.
        self.offsets = [0] * LINES

    def write(self, address, data):
        data &= MASK32
        if address == formats.REG_SHARD_DATA:
            index = self.registers.get(formats.REG_SHARD_INDEX, 0) & 0xFFFF
            self.shard_table[index] = data & 3
            self.registers[formats.REG_SHARD_INDEX] = (index + 1) & 0xFFFF
            return
        if address == formats.REG_TIME_SECONDS:
            self.time_armed = True
        self.registers[address] = data
        for line in range(LINES):
            if address == formats.reg_offset_hi(line):
                self.offsets[line] = (data << 32) | self.get(formats.reg_offset_lo(line))

    def get(self, address):
        return self.registers.get(address, 0)

    def us(self, address):
        return self.get(address) * 1000

    @property
    def merge_window_ns(self):
        return self.us(formats.REG_MERGE_WINDOW_US)

    @property
    def watermark_timeout_ns(self):
        return max(self.us(formats.REG_WATERMARK_TIMEOUT_US), self.merge_window_ns)

    @property
    def reorder_timeout_ns(self):
        return self.us(formats.REG_REORDER_TIMEOUT_US)

    @property
    def gap_timeout_ns(self):
        return min(self.get(formats.REG_GAP_TIMEOUT_US), 500_000) * 1000

    @property
    def list_cap(self):
        return min(self.get(formats.REG_LIST_CAP), formats.OUTPUT_QUEUE_RECORDS - 3)

    def line_enabled(self, line):
        return bool(self.get(formats.reg_line_config(line)) & 1)

    def line_layout(self, line):
        return (self.get(formats.reg_line_config(line)) >> 1) & 1

    def line_offset(self, line):
        return self.offsets[line]

    def groups(self, line):
        result = []
        for entry in range(4):
            port = self.get(formats.reg_group_port(line, entry))
            if port >> 16 & 1:
                result.append((self.get(formats.reg_group_addr(line, entry)), port & 0xFFFF))
        return result

    def shard_of(self, key):
        return self.shard_table[formats.shard_index(key)]

    def recovery_enabled(self, key):
        return bool(self.get(formats.REG_SNAPSHOT_RECOVERY) >> (key >> 32 & 1) & 1)


class Prediction:
    def __init__(self):
        self.shards = [[] for _ in range(SHARDS)]
        self.counters = {name: 0 for name in formats.COUNTERS}
        self.violations = []
        self.notes = []
        self.last_activity_ns = 0.0

    def records(self, shard):
        return [output.record for output in self.shards[shard]]


class Model:
    def __init__(self, session):
        self.session = session
        self.config = Config()
        for address, data in session.config:
            self.config.write(address, data)
        self.prediction = Prediction()
        self.counters = self.prediction.counters
        self.heap = []
        self.order = 0
        self.now = 0.0

        # receive side
        self.rx_reset_until = [-INF] * LINES
        self.link_down = [False] * LINES
        self.decoder_last = [None] * LINES
        self.reorder_expected = [None] * LINES
        self.reorder_held = [dict() for _ in range(LINES)]
        self.reorder_used = [0] * LINES
        self.last_pop = [-INF] * LINES
        self.reorder_deadline = [None] * LINES
        self.skip_times = [dict() for _ in range(LINES)]

        # merge
        self.heads = [deque() for _ in range(LINES)]
        self.last = [0] * LINES
        self.last_update = [None] * LINES
        self.released = 0
        self.passes = [[] for _ in range(LINES)]

        # engine
        self.state_blocked_until = -INF
        self.engine_free = 0.0
        self.instruments = {}
        self.slots = {}
        self.pool_used = 0
        self.timers = deque()
        self.frame_starts = [sorted(start for start, _ in session.frames[line]) for line in range(LINES)]
        self.ops = 0
        self.op_log = {}
        self.shard_ops = [[] for _ in range(SHARDS)]
        self.tx_blocked_until = -INF

        # output queues, as write times not yet sent
        self.queue = [deque() for _ in range(SHARDS)]
        self.tx_free = [0.0] * SHARDS

        # time base
        self.time_valid = False
        self.time_loaded = False
        self.time_base = (0, 0.0)
        self.time_candidate = None
        self.last_edge = None
        self.time_valid_log = [(-INF, False, None, None)]

        # SPI and timed configuration
        self.spi_free = -INF
        self.spi_shard_index = self.config.get(formats.REG_SHARD_INDEX)
        self.table_writes = []
        self.arm_time = None

        # resets
        self.sweep_ns = int(session.meta.get("sweep_ns", FULL_SWEEP_NS))
        self.state_closed_until = -INF
        self.reset_windows = self.plan_resets()
        self.expiry_checks = []
        self.pool_full_ops = []

        # bits flipped in SRAM beats by (slot, beat) and in pool records by (key, seq)
        self.sram_errors = {}
        self.pool_errors = {}
        self.flips = []
        self.flip_slots = {event.args[1] >> 1 for event in session.events
                           if event.kind == "flip" and event.args[0] == "sram"}
        self.flip_ids = {event.args[1] for event in session.events
                         if event.kind == "flip" and event.args[0] == "pool"}
        self.slot_reads = {}
        self.key_reads = {}
        # Times of SNAPSHOT_RECOVERY deliveries and of the decisions that depend on it, by venue
        self.recovery_writes = []
        self.recovery_uses = [[], []]
        self.decisions = 0
        self.last_settled = {}
        self.load_table(session)

    def load_table(self, session):
        """Start from a preloaded SRAM table, as the session's slot words give it."""
        table = getattr(session, "preload_table", None)
        if not session.meta.get("preload"):
            return
        if table is None:
            raise ValueError(f"session {session.name} asks for a preloaded table, and none was read")
        for slot, key, expected, shard in table:
            self.instruments[key] = Instrument(key, slot, expected, shard)
            self.slots[slot] = key

    # event queue

    def push(self, time_ns, kind, *data):
        self.order += 1
        heapq.heappush(self.heap, (time_ns, self.order, kind, data))

    def violation(self, kind, time_ns, detail, head=None, delay_ns=0.0, line=None):
        venue = head.venue if head else None
        packet = head.packet_seq if head else None
        self.prediction.violations.append(
            Violation(kind, time_ns, detail, venue, packet, delay_ns, line))

    # run

    def run(self):
        for line in range(LINES):
            for index, (start, frame) in enumerate(self.session.frames[line]):
                self.push(start, "frame", line, index)
        for event in self.session.events:
            self.push(event.time_ns, "event", event)
        self.push(self.session.duration_ns, "end")

        # Every shard starts with the reset notice of the power-up state reset.
        for shard in range(SHARDS):
            self.emit(shard, formats.RESET_NOTICE, 0.0)

        while self.heap:
            time_ns, _, kind, data = heapq.heappop(self.heap)
            self.run_engine_until(time_ns)
            self.now = max(self.now, time_ns)
            if kind == "end":
                break
            getattr(self, "on_" + kind)(time_ns, *data)
        self.finish()
        return self.prediction

    def finish(self):
        self.check_expiries()
        self.check_flips()
        self.check_recovery_writes()
        self.counters["POOL_IN_USE"] = self.pool_used
        for shard in range(SHARDS):
            self.drain(shard, INF)
        if self.pool_used:
            self.prediction.notes.append(
                f"{self.pool_used} records still pending at the end of the session")
        for line in range(LINES):
            if self.heads[line]:
                self.prediction.notes.append(
                    f"line {line}: {len(self.heads[line])} records not taken by the end")

    # receive path

    def rx_blocked(self, line, time_ns):
        return self.link_down[line] or time_ns < self.rx_reset_until[line]

    def on_frame(self, start, line, index):
        frame = self.session.frames[line][index][1]
        end = start + formats.frame_wire_ns(len(frame))
        for domain, first, last in self.reset_windows:
            if domain == f"rx{line}" and start < last + GUARD_RESET_NS and \
                    end > first - GUARD_RESET_NS:
                self.violation("rx reset", start, f"line {line} frame {index} near its reset",
                               line=line)
        if self.rx_blocked(line, start):
            return
        name = lambda counter: f"{counter}_{line}"
        lead = self.session.leads[line].get(index, formats.PREAMBLE)
        if not formats.lead_ok(lead):
            self.counters[name("RX_PREAMBLE_ERRORS")] += 1
            return
        # A disabled line filters only frames that pass the length and FCS checks, as the
        # MAC judges those first.
        groups = self.config.groups(line) if self.config.line_enabled(line) else []
        try:
            parsed = formats.parse_frame(frame, groups)
        except formats.FrameError as error:
            counter = {"oversize": "RX_OVERSIZE", "fcs": "FCS_ERRORS",
                       "filtered": "FILTERED"}.get(error.category, "MALFORMED")
            self.counters[name(counter)] += 1
            return
        layout = self.config.line_layout(line)
        try:
            packet_seq, messages = formats.parse_venue_payload(layout, parsed.payload)
        except formats.FrameError:
            self.counters[name("MALFORMED")] += 1
            return
        self.counters[name("FRAMES")] += 1

        # Check the packet sequence in arrival order.
        if self.decoder_last[line] is not None and packet_seq != (self.decoder_last[line] + 1) & MASK32:
            self.counters[name("PACKET_GAPS")] += 1
        self.decoder_last[line] = packet_seq

        offset = self.config.line_offset(line)
        venue = formats.line_venue(line)
        records = []
        for message_index, message in enumerate(messages):
            kind = formats.message_class(layout, message.msg_type)
            if kind == "snapshot":
                self.counters[name("SNAPSHOT_MESSAGES")] += 1
            records.append(Record(
                kind={"heartbeat": KIND_HEARTBEAT, "snapshot": KIND_SNAPSHOT}.get(kind, KIND_UPDATE),
                line=line, msg_type=message.msg_type,
                timestamp=(message.timestamp - offset) & MASK64,
                instrument=message.instrument, seq=message.seq, price=message.price,
                quantity=message.quantity, packet_seq=packet_seq, msg_index=message_index))
        self.push(end + ARRIVAL_NS, "commit", line, packet_seq, records, venue, end)

    def plan_resets(self):
        """Reset windows as (domain, start, end), receive clock losses included."""
        windows = []
        down = {}
        for event in self.session.events:
            if event.kind == "reset":
                domain, duration = event.args
                windows.append((domain, event.time_ns, event.time_ns + duration))
            elif event.kind == "link_down":
                down[event.args[0]] = event.time_ns
            elif event.kind == "link_up" and event.args[0] in down:
                windows.append((f"rx{event.args[0]}", down.pop(event.args[0]),
                                event.time_ns + FLUSH_NS))
            elif event.kind == "write" and event.args[0] == formats.REG_DOMAIN_RESET:
                for domain, bit in formats.DOMAIN_RESET_BITS.items():
                    if event.args[1] >> bit & 1:
                        windows.append((domain, event.time_ns, event.time_ns + 2 * SPI_WRITE_NS))
        for line, start in down.items():
            windows.append((f"rx{line}", start, INF))
        return windows

    def reorder_capacity(self, line):
        """Records a line can hold: its buffer, and the readable head in the merger's register."""
        return formats.REORDER_DEPTH + (1 if self.heads[line] else 0)

    def on_commit(self, time_ns, line, packet_seq, records, venue, arrival):
        for domain, start, end in self.reset_windows:
            if domain == "state" and start - GUARD_RESET_NS < time_ns < end + FLUSH_NS + GUARD_RESET_NS:
                self.violation("state reset", time_ns, f"line {line} packet {packet_seq} "
                               "commits near a state reset",
                               Head(None, 0, 0, venue, packet_seq) if records else None,
                               delay_ns=end + FLUSH_NS + 2 * GUARD_RESET_NS - time_ns)
        if self.rx_blocked(line, time_ns) or time_ns < self.state_closed_until:
            return
        used = self.reorder_used[line]
        # The fill is exact when no record has left the buffer while the packet came in,
        # so only a decision near a take needs the guard.
        exact = time_ns - self.last_pop[line] > GUARD_OVERFLOW_NS
        capacity = self.reorder_capacity(line)
        if used + len(records) > capacity:
            self.counters[f"OVERFLOW_DROPS_{line}"] += 1
            if used + len(records) <= capacity + GUARD_OVERFLOW_RECORDS and \
                    not exact:
                self.violation("overflow", time_ns, f"line {line} packet {packet_seq} near full")
            return
        if used + len(records) > capacity - GUARD_OVERFLOW_RECORDS and not exact:
            self.violation("overflow", time_ns, f"line {line} packet {packet_seq} near full")
        self.reorder_used[line] += len(records)
        heads = [Head(record, time_ns, arrival, venue, packet_seq) for record in records]

        expected = self.reorder_expected[line]
        held = self.reorder_held[line]
        if expected is None:
            expected = packet_seq
        difference = seq_diff(packet_seq, expected)
        if difference == 0:
            if self.reorder_deadline[line] is not None and \
                    self.reorder_deadline[line] - time_ns < GUARD_REORDER_NS:
                self.violation("reorder timeout", time_ns,
                               f"line {line} packet {packet_seq} arrives near the reorder timeout",
                               heads[0] if heads else None,
                               delay_ns=-GUARD_REORDER_NS * 2, line=line)
            self.reorder_expected[line] = expected
            self.read_out(line, heads, time_ns)
            self.reorder_expected[line] = (expected + 1) & MASK32
            self.drain_held(line, time_ns)
        elif difference > 0:
            self.reorder_expected[line] = expected
            held[packet_seq] = (time_ns, heads)
            if len(held) >= formats.REORDER_PACKETS:
                self.skip(line, time_ns)
            elif self.reorder_deadline[line] is None:
                self.reorder_deadline[line] = time_ns + self.config.reorder_timeout_ns
                self.push(self.reorder_deadline[line], "reorder_timeout", line,
                          self.reorder_deadline[line])
        else:
            skipped_at = self.skip_times[line].get(packet_seq)
            if skipped_at is not None and time_ns - skipped_at < GUARD_REORDER_NS:
                self.violation("reorder timeout", time_ns,
                               f"line {line} late packet {packet_seq} arrives just after its skip",
                               heads[0] if heads else None, delay_ns=GUARD_REORDER_NS * 2, line=line)
            self.read_out(line, heads, time_ns)

    def read_out(self, line, heads, time_ns):
        # The packet is readable now: in sequence, released by a skip, or late.
        queue = self.heads[line]
        for head in heads:
            head.readable = time_ns
            if not queue:
                self.check_new_head(line, head, time_ns)
            queue.append(head)

    def drain_held(self, line, time_ns):
        held = self.reorder_held[line]
        while self.reorder_expected[line] in held:
            _, heads = held.pop(self.reorder_expected[line])
            self.read_out(line, heads, time_ns)
            self.reorder_expected[line] = (self.reorder_expected[line] + 1) & MASK32
        if held:
            first = min(arrival for arrival, _ in held.values())
            self.reorder_deadline[line] = first + self.config.reorder_timeout_ns
            self.push(self.reorder_deadline[line], "reorder_timeout", line,
                      self.reorder_deadline[line])
        else:
            self.reorder_deadline[line] = None

    def skip(self, line, time_ns):
        held = self.reorder_held[line]
        lowest = min(held, key=lambda sequence: seq_diff(sequence, self.reorder_expected[line]))
        amount = seq_diff(lowest, self.reorder_expected[line])
        self.counters[f"REORDER_SKIPS_{line}"] += amount
        for missing in range(amount):
            self.skip_times[line][(self.reorder_expected[line] + missing) & MASK32] = time_ns
        self.reorder_expected[line] = lowest
        self.drain_held(line, time_ns)

    def on_reorder_timeout(self, time_ns, line, deadline):
        if self.reorder_deadline[line] != deadline or not self.reorder_held[line]:
            return
        self.skip(line, time_ns)

    def flush_line(self, line):
        self.heads[line].clear()
        self.reorder_held[line].clear()
        self.reorder_used[line] = 0
        self.reorder_expected[line] = None
        self.reorder_deadline[line] = None

    # merge

    def time_rule_at(self, timestamp):
        """Earliest time at which local time minus W reaches timestamp, under the current base."""
        entry = self.time_valid_log[-1]
        if not entry[1]:
            return INF
        base_local, base_time = entry[2:]
        return max(entry[0], base_time + (timestamp + self.config.merge_window_ns - base_local)) \
            + LOCAL_TIME_LAG_NS

    def candidate(self):
        best = None
        for line in range(LINES):
            if self.heads[line]:
                head = self.heads[line][0]
                if best is None or head.record.key() < best[1].record.key():
                    best = (line, head)
        return best

    def blocking_lines(self, line, timestamp):
        return [other for other in range(LINES)
                if other != line and not self.heads[other] and self.last[other] < timestamp]

    def eligible_time(self, line, head):
        """Time the candidate may be taken, ignoring the engine, with the rule that allows it."""
        timestamp = head.record.timestamp
        if timestamp < self.released:
            return self.now, "late"
        blocking = self.blocking_lines(line, timestamp)
        if not blocking:
            return self.now, "heads"
        by_timeout = head.readable + self.config.watermark_timeout_ns
        by_time = self.time_rule_at(timestamp)
        if by_time <= by_timeout:
            return max(self.now, by_time), "window"
        return max(self.now, by_timeout), "timeout"

    def is_copy(self, line, record):
        other = self.last_update[line ^ 1]
        return other is not None and other.timestamp == record.timestamp and \
            other.packet_seq == record.packet_seq and other.msg_index == record.msg_index

    def next_take(self):
        for line in range(LINES):
            if self.heads[line] and self.heads[line][0].record.kind == KIND_HEARTBEAT:
                return max(self.now, self.state_blocked_until), ("heartbeat", line,
                                                                  self.heads[line][0])
        best = self.candidate()
        if best is None:
            return INF, None
        line, head = best
        # An A/B copy is taken as soon as it is the candidate.
        if self.is_copy(line, head.record):
            return max(self.now, self.state_blocked_until), ("copy", line, head)
        when, rule = self.eligible_time(line, head)
        when = max(when, self.state_blocked_until, self.engine_free)
        return when, (rule, line, head)

    def check_new_head(self, line, head, time_ns):
        key = head.record.key()
        if head.record.kind == KIND_HEARTBEAT:
            return
        # A pass of this line shortly before the record arrived.
        for pass_time, pass_key in reversed(self.passes[line]):
            if time_ns - pass_time > GUARD_MERGE_NS:
                break
            if key < pass_key:
                self.violation("merge pass", time_ns,
                               f"line {line} record arrives {(time_ns - pass_time) / 1000:.1f} us "
                               f"after the merge passed it", head, delay_ns=GUARD_MERGE_NS * 2)
                return
        # A pass of this line shortly after the record arrived.
        best = self.candidate()
        if best is None or best[0] == line or best[1].record.key() < key:
            return
        other, candidate = best
        if candidate.record.timestamp < self.released:
            return
        threshold = min(candidate.readable + self.config.watermark_timeout_ns,
                        self.time_rule_at(candidate.record.timestamp))
        if 0 <= threshold - time_ns < GUARD_MERGE_NS:
            self.violation("merge pass", time_ns,
                           f"line {line} record arrives {(threshold - time_ns) / 1000:.1f} us "
                           f"before the merge would pass it", head, delay_ns=GUARD_MERGE_NS * 2)

    def take(self, time_ns, rule, line, head):
        queue = self.heads[line]
        queue.popleft()
        self.reorder_used[line] -= 1
        self.last_pop[line] = time_ns
        record = head.record
        if rule == "heartbeat":
            self.last[line] = record.timestamp
            self.counters[f"HEARTBEATS_{line}"] += 1
            return

        self.check_reset_take(time_ns, line, head)
        self.last[line] = record.timestamp
        self.counters[f"MESSAGES_IN_{line}"] += 1
        if rule == "copy":
            self.counters[f"DUPLICATES_{line}"] += 1
            self.last_update[line] = record
            return

        if rule in ("window", "timeout"):
            for other in self.blocking_lines(line, record.timestamp):
                self.passes[other].append((time_ns, record.key()))
        late = record.timestamp < self.released
        if late:
            if self.released - record.timestamp < GUARD_LATE_NS:
                self.violation("late margin", time_ns,
                               f"line {line} record only "
                               f"{(self.released - record.timestamp) / 1000:.1f} us older than "
                               f"the last released one", head, delay_ns=GUARD_MERGE_NS * 2)
            self.counters[f"LATE_{line}"] += 1
        else:
            self.released = record.timestamp
        hold = int(round((time_ns - head.readable) / formats.STATE_CYCLE_NS))
        self.last_update[line] = record
        record = replace(record, flags=FLAG_LATE if late else 0, hold=min(hold, 0xFFFF))
        self.engine_message(time_ns, record, head)

    # engine

    def engine_message(self, time_ns, record, head):
        self.ops += 1
        op = self.ops
        key = formats.key_of(record.venue(), record.instrument)
        instrument = self.instruments.get(key)
        self.decisions += 1
        self.note_operation(key, time_ns)
        outcome, slot = self.scan(key, time_ns)
        if record.kind == KIND_SNAPSHOT:
            self.snapshot(time_ns, op, key, outcome, record, head)
            return
        line = record.line
        late = bool(record.flags & FLAG_LATE)
        sequence = record.seq
        plain = replace(record, flags=0)
        outputs = []

        def count(name):
            self.counters[f"{name}_{line}"] += 1

        # A refusal and a late update into a lost slot settle nothing and write nothing.
        if outcome == "refused" or (late and outcome in ("lost", "relocated")):
            count("GAP_DISCARDS" if outcome == "lost" else "REFUSALS")
            self.engine_free = max(self.engine_free, time_ns) + ENGINE_OP_NS
            return
        if outcome in ("lost", "relocated"):
            self.recover(time_ns, op, key, outcome, slot, record, head)
            return
        self.last_settled[key] = self.decisions
        # A key whose slot was taken by a recovery is placed afresh.
        if outcome == "empty":
            instrument = Instrument(key, slot, (sequence + 1) & MASK32, self.config.shard_of(key))
            self.instruments[key] = instrument
            self.slots[slot] = key
            if late:
                outputs.append(formats.gap_notice(line, record.timestamp, record.instrument,
                                                  sequence, 1, formats.GAP_LATE))
                instrument.gap_first, instrument.gap_length = sequence, 1
                self.mark_lost(instrument, time_ns)
                count("GAP_DISCARDS")
            else:
                outputs.append(replace(plain, flags=FLAG_FIRST))
                count("MESSAGES_OUT")
            instrument.last_change = time_ns
            self.write_slot(slot)
            self.finish_op(time_ns, op, instrument, outputs, record, head, instrument.expected)
            return

        was_empty = not instrument.pending
        state_before = self.slot_state(instrument)
        expected_before = instrument.expected
        difference = seq_diff(sequence, instrument.expected)
        if difference > 0:
            self.walk_list(instrument, time_ns)
        pending = difference > 0 and any(item[1] == sequence for item in instrument.pending)
        if difference < 0:
            count("GAP_DISCARDS" if self.in_last_gap(instrument, sequence) else "DUPLICATES")
        elif pending:
            # A pending sequence is a duplicate even when late, so that a late A/B copy of a
            # pending update does not count as a discard.
            count("DUPLICATES")
        elif late and difference == 0:
            outputs.append(formats.gap_notice(line, record.timestamp, record.instrument,
                                              sequence, 1, formats.GAP_LATE))
            instrument.gap_first, instrument.gap_length = sequence, 1
            instrument.expected = (sequence + 1) & MASK32
            self.mark_lost(instrument, time_ns)
            count("GAP_DISCARDS")
            self.release_run(instrument, outputs)
        elif late:
            count("GAP_DISCARDS")
        elif difference == 0:
            outputs.append(plain)
            instrument.expected = (sequence + 1) & MASK32
            count("MESSAGES_OUT")
            self.release_run(instrument, outputs)
        elif self.pool_used >= formats.POOL_DEPTH:
            count("GAP_DISCARDS")
            self.counters["POOL_FULL"] += 1
            self.pool_full_ops.append((time_ns, head))
        else:
            self.add_pending(instrument, plain)
            if difference >= self.config.list_cap:
                self.counters["LIST_CAPS"] += 1
                self.declare(instrument, formats.GAP_LIST_CAP, outputs, time_ns)

        self.push_timer(instrument, time_ns, was_empty, expected_before, outputs)
        if instrument.expected != expected_before:
            instrument.last_change = time_ns
        if self.slot_state(instrument) != state_before:
            self.write_slot(instrument.slot)
        self.finish_op(time_ns, op, instrument, outputs, record, head, expected_before)

    def recover(self, time_ns, op, key, outcome, slot, record, head):
        """Restart an instrument from an update whose slot cannot be read.

        A lost beat 1 leaves the pending list readable, so its records are freed and
        counted as discards. The list of a slot lost in beat 0 cannot be reached through
        the slot, so the pool sweep frees it by its words' owner tags."""
        self.last_settled[key] = self.decisions
        sequence = record.seq
        if outcome == "relocated":
            self.sweep_pool(slot)
        old = self.instruments.get(key)
        shard = self.config.shard_of(key)
        if outcome == "lost":
            for _, pending_seq, pending in old.pending:
                self.pool_used -= 1
                self.read_record(key, pending_seq)
                self.pool_errors.pop((key, pending_seq), None)
                self.counters[f"GAP_DISCARDS_{pending.line}"] += 1
            shard = old.shard
        instrument = Instrument(key, slot, (sequence + 1) & MASK32, shard, gap_first=sequence)
        instrument.last_change = time_ns
        self.mark_lost(instrument, time_ns)
        self.instruments[key] = instrument
        self.slots[slot] = key
        outputs = [formats.gap_notice(record.line, record.timestamp, record.instrument, sequence,
                                      0, formats.GAP_STATE_LOST),
                   replace(record, flags=FLAG_FIRST)]
        self.counters[f"MESSAGES_OUT_{record.line}"] += 1
        self.counters["STATE_LOSSES"] += 1
        self.write_slot(slot)
        self.finish_op(time_ns, op, instrument, outputs, record, head, sequence)

    def sweep_pool(self, slot):
        """Free the pending list of a slot whose beat 0 was lost, found by its owner tags."""
        owner = self.slots.get(slot)
        old = self.instruments.get(owner)
        # A key that was placed again elsewhere keeps its new list
        if old is None or old.slot != slot:
            return
        del self.instruments[owner]
        for _, pending_seq, pending in old.pending:
            self.pool_used -= 1
            self.pool_errors.pop((owner, pending_seq), None)
            self.counters[f"GAP_DISCARDS_{pending.line}"] += 1
            self.counters["POOL_SWEPT"] += 1
        old.pending = []

    def mark_lost(self, instrument, time_ns):
        """Set the recovery flag for a notice of lost content, when the venue recovers."""
        venue = instrument.key >> 32 & 1
        self.recovery_uses[venue].append(time_ns)
        if self.config.recovery_enabled(instrument.key):
            instrument.recovering = True

    def snapshot(self, time_ns, op, key, outcome, record, head):
        """The snapshot operation: the first matching row of the snapshot table."""
        line = record.line
        venue = key >> 32 & 1
        self.recovery_uses[venue].append(time_ns)
        instrument = self.instruments.get(key) if outcome == "found" else None

        def discard():
            self.counters[f"GAP_DISCARDS_{line}"] += 1
            self.counters[f"SNAPSHOT_DISCARDS_{line}"] += 1
            if instrument is None:
                self.engine_free = max(self.engine_free, time_ns) + ENGINE_OP_NS
            else:
                self.finish_op(time_ns, op, instrument, [], record, head, instrument.expected)

        if outcome in ("found", "lost"):
            self.last_settled[key] = self.decisions
        if record.flags & FLAG_LATE or not self.config.recovery_enabled(key) or \
                instrument is None or not instrument.recovering:
            discard()
            return
        sequence = record.seq
        expected_before = instrument.expected
        distance = seq_diff((sequence + 1) & MASK32, expected_before)
        if distance < 0:
            discard()
            return

        # Take the snapshot
        was_empty = not instrument.pending
        outputs = []
        if distance > 0:
            outputs.append(formats.gap_notice(line, record.timestamp, record.instrument,
                                              expected_before, distance, formats.GAP_SNAPSHOT))
            self.resort(instrument)
            while instrument.pending and seq_diff(instrument.pending[0][1], sequence) <= 0:
                _, pending_seq, pending = instrument.pending.pop(0)
                self.pool_used -= 1
                self.read_record(key, pending_seq)
                self.pool_errors.pop((key, pending_seq), None)
                self.counters[f"GAP_DISCARDS_{pending.line}"] += 1
        outputs.append(replace(record, flags=0))
        self.counters[f"MESSAGES_OUT_{line}"] += 1
        self.counters["RECOVERIES"] += 1
        instrument.recovering = False
        if distance > 0:
            instrument.gap_first = expected_before
            instrument.gap_length = min(distance, 0xFFFF)
            instrument.expected = (sequence + 1) & MASK32
            self.release_run(instrument, outputs)
            self.push_timer(instrument, time_ns, was_empty, expected_before, outputs)
            instrument.last_change = time_ns
        self.write_slot(instrument.slot)
        self.finish_op(time_ns, op, instrument, outputs, record, head, expected_before)

    def in_last_gap(self, instrument, sequence):
        offset = seq_diff(sequence, instrument.gap_first)
        return 0 <= offset < instrument.gap_length

    def add_pending(self, instrument, record):
        distance = seq_diff(record.seq, instrument.expected)
        bisect.insort(instrument.pending, (distance, record.seq, record))
        self.pool_used += 1

    def resort(self, instrument):
        instrument.pending = sorted(
            (seq_diff(sequence, instrument.expected), sequence, record)
            for _, sequence, record in instrument.pending)

    def release_run(self, instrument, outputs):
        self.resort(instrument)
        while instrument.pending and instrument.pending[0][1] == instrument.expected:
            _, sequence, record = instrument.pending.pop(0)
            self.pool_used -= 1
            self.read_record(instrument.key, sequence)
            self.pool_errors.pop((instrument.key, sequence), None)
            outputs.append(replace(record, flags=FLAG_DEFERRED))
            self.counters[f"MESSAGES_OUT_{record.line}"] += 1
            instrument.expected = (sequence + 1) & MASK32
        # The run stops on reading a record that does not follow.
        if instrument.pending:
            self.read_record(instrument.key, instrument.pending[0][1])

    def declare(self, instrument, reason, outputs, time_ns):
        self.resort(instrument)
        first_record = instrument.pending[0][2]
        length = seq_diff(first_record.seq, instrument.expected)
        outputs.append(formats.gap_notice(first_record.line, first_record.timestamp,
                                          first_record.instrument, instrument.expected,
                                          length, reason))
        instrument.gap_first = instrument.expected
        instrument.gap_length = min(length, 0xFFFF)
        instrument.expected = first_record.seq
        self.mark_lost(instrument, time_ns)
        self.release_run(instrument, outputs)

    def push_timer(self, instrument, time_ns, was_empty, expected_before, outputs):
        while instrument.pending and (was_empty or instrument.expected != expected_before):
            if len(self.timers) < formats.TIMER_DEPTH:
                deadline = time_ns + self.config.gap_timeout_ns
                self.timers.append((deadline, instrument.key, instrument.expected,
                                    instrument.slot))
                return
            # A full timer queue declares the gap at once.
            expected_before, was_empty = instrument.expected, False
            self.declare(instrument, formats.GAP_TIMER_FULL, outputs, time_ns)

    def finish_op(self, time_ns, op, instrument, outputs, cause, head, expected_before):
        log = self.op_log.setdefault(instrument.key, [])
        if not outputs:
            self.engine_free = max(self.engine_free, time_ns) + ENGINE_OP_NS
            log.append((time_ns, op, cause, head, False))
            return

        # Prefix a shard-move notice when the table has moved the instrument.
        shard = self.config.shard_of(instrument.key)
        if shard != instrument.shard:
            source = cause if cause.kind in (KIND_UPDATE, KIND_SNAPSHOT) else outputs[0]
            outputs.insert(0, formats.gap_notice(source.line, source.timestamp, source.instrument,
                                                 expected_before, 0, formats.GAP_SHARD_MOVE))
            instrument.shard = shard
            self.counters["SHARD_MOVES"] += 1

        start = max(time_ns, self.engine_free, self.tx_blocked_until)
        start = self.wait_for_room(shard, start,
                                   formats.OUTPUT_QUEUE_RECORDS - (self.config.list_cap + 3))
        self.engine_free = start + ENGINE_OP_NS + ENGINE_RECORD_NS * len(outputs)
        log.append((start, op, cause, head, True))
        self.shard_ops[shard].append((start, instrument.key, head))
        for when, indices in self.table_writes:
            if abs(start - when) < GUARD_ORDER_NS * 2 and formats.shard_index(instrument.key) in indices:
                self.violation("shard table write", start,
                               f"instrument {instrument.key & MASK32} sends "
                               f"{(start - when) / 1000:+.1f} us from its shard-table write", head,
                               delay_ns=when + GUARD_ORDER_NS * 3 - start)
        for position, record in enumerate(outputs):
            self.emit(shard, record, start + ENGINE_NS + position * ENGINE_RECORD_NS)
        self.prediction.last_activity_ns = start

    def emit(self, shard, record, time_ns):
        self.prediction.shards[shard].append(Output(record, time_ns, self.ops))
        if record.kind in (KIND_UPDATE, KIND_SNAPSHOT):
            self.counters[f"SHARD_RECORDS_{shard}"] += 1
        elif record.kind == KIND_GAP:
            self.counters[f"SHARD_NOTICES_{shard}"] += 1
        if record.kind != KIND_RESET:
            self.queue[shard].append(time_ns)

    # output queues, one frame of up to 40 records each time the port is free

    def drain(self, shard, until):
        queue = self.queue[shard]
        while queue:
            start = max(self.tx_free[shard], queue[0] + 200)
            if start > until:
                return
            count = 0
            while queue and queue[0] + 200 <= start and count < formats.FRAME_RECORDS_MAX:
                queue.popleft()
                count += 1
            length = 14 + 20 + 8 + formats.SHARD_HEADER + formats.RECORD_BYTES * count + 4
            self.tx_free[shard] = start + formats.frame_wire_ns(length) + 12 * formats.TX_BYTE_NS

    def wait_for_room(self, shard, time_ns, room):
        self.drain(shard, time_ns)
        while formats.OUTPUT_QUEUE_RECORDS - len(self.queue[shard]) < room:
            time_ns = max(time_ns, self.tx_free[shard], self.queue[shard][0] + 200)
            self.drain(shard, time_ns)
        return time_ns

    # gap timers

    def next_timer(self):
        if not self.timers:
            return INF
        return max(self.timers[0][0], self.engine_free, self.state_blocked_until)

    def expire(self, time_ns):
        _, key, tag, slot = self.timers.popleft()
        # The entry names a slot, which a recovery may have given to another key.
        key = self.slots.get(slot, key)
        instrument = self.instruments.get(key)
        if instrument is not None and instrument.slot != slot:
            instrument = None
        self.decisions += 1
        self.note_operation(key, time_ns)
        if 2 in [self.use_beat(slot, beat, time_ns) for beat in (0, 1)]:
            self.check_recent(key, time_ns)
            self.engine_free = max(self.engine_free, time_ns) + ENGINE_OP_NS
            return
        if instrument is not None:
            self.last_settled[key] = self.decisions
        if instrument is None or not instrument.pending or instrument.expected != tag:
            if instrument is not None and time_ns - instrument.last_change < GUARD_GAP_NS:
                self.expiry_checks.append((time_ns, key, None))
            self.engine_free = max(self.engine_free, time_ns) + ENGINE_OP_NS
            return
        self.ops += 1
        outputs = []
        expected_before = instrument.expected
        self.counters["TIMER_EXPIRIES"] += 1
        self.resort(instrument)
        self.read_record(key, instrument.pending[0][1])
        self.declare(instrument, formats.GAP_TIMER, outputs, time_ns)
        self.push_timer(instrument, time_ns, False, expected_before, outputs)
        instrument.last_change = time_ns
        self.write_slot(instrument.slot)
        self.finish_op(time_ns, self.ops, instrument, outputs, outputs[0], None, expected_before)
        self.expiry_checks.append((time_ns, key, instrument.expected))

    def check_expiries(self):
        """Updates of the same instrument, or outputs on the same shard, too close to an expiry."""
        for time_ns, key, expected_after in self.expiry_checks:
            for start, op, cause, head, sent in self.op_log.get(key, []):
                if head is None or abs(start - time_ns) >= GUARD_GAP_NS:
                    continue
                if expected_after is None or cause.kind == KIND_SNAPSHOT or \
                        seq_diff(cause.seq, expected_after) <= 0:
                    kind = cause.describe().split()[0]
                    self.violation("gap deadline", start,
                                   f"{kind} {cause.seq} of instrument {key & MASK32} "
                                   f"{(start - time_ns) / 1000:+.1f} us from its gap deadline",
                                   head, delay_ns=time_ns + GUARD_GAP_NS * 1.2 - start)
            if expected_after is None:
                continue
            # A release frees pool words, so a full pool near an expiry is a race.
            for start, head in self.pool_full_ops:
                if abs(start - time_ns) < GUARD_GAP_NS:
                    self.violation("pool full", start, "update refused by a full pool near an "
                                   "expiry", head, delay_ns=time_ns + GUARD_GAP_NS * 1.2 - start)
            shard = self.config.shard_of(key)
            for start, other, head in self.shard_ops[shard]:
                if other != key and head is not None and abs(start - time_ns) < GUARD_ORDER_NS:
                    self.violation("expiry order", start,
                                   f"shard {shard} output of instrument {other & MASK32} "
                                   f"{(start - time_ns) / 1000:+.1f} us from an expiry", head,
                                   delay_ns=time_ns + GUARD_ORDER_NS * 1.5 - start)

    # engine loop

    def run_engine_until(self, limit):
        while True:
            timer_time = self.next_timer()
            take_time, take = self.next_take()
            when = min(timer_time, take_time)
            if when > limit or when == INF:
                return
            self.now = max(self.now, when)
            if timer_time <= take_time:
                self.expire(when)
            else:
                self.take(when, *take)

    # external events

    def on_event(self, time_ns, event):
        if event.kind == "pps":
            self.pps_edge(time_ns)
        elif event.kind == "reset":
            domain, duration = event.args
            self.reset(domain, time_ns, duration)
        elif event.kind == "link_down":
            line = event.args[0]
            self.link_down[line] = True
            self.push(time_ns + CLOCK_LOSS_NS, "clock_lost", line)
        elif event.kind == "link_up":
            line = event.args[0]
            self.link_down[line] = False
            self.rx_reset_until[line] = time_ns + FLUSH_NS
        elif event.kind == "flip":
            self.on_flip(time_ns, event.args[0], event.args[1:])
        elif event.kind == "write":
            address, data = event.args
            start = max(time_ns, self.spi_free)
            self.spi_free = start + SPI_WRITE_NS
            if address == formats.REG_SHARD_DATA:
                index = self.spi_shard_index
                self.spi_shard_index = (index + 1) & 0xFFFF
                self.table_writes.append((self.spi_free + CONFIG_DELIVERY_NS, {index}))
            elif address == formats.REG_SHARD_INDEX:
                self.spi_shard_index = data & 0xFFFF
            self.push(self.spi_free + CONFIG_DELIVERY_NS, "config", address, data, time_ns)

    # planted ECC errors

    def on_flip(self, time_ns, memory, args):
        """Invert stored bits; every read that uses the word counts its error."""
        if memory == "sram":
            slot, beat = args[0] >> 1, args[0] & 1
            bits = self.sram_errors.setdefault((slot, beat), set())
            bits.symmetric_difference_update(args[1:])
            if len(bits) > 2:
                self.violation("flip", time_ns,
                               f"SRAM beat {args[0]:#x} has {len(bits)} bits wrong")
            if not bits:
                del self.sram_errors[(slot, beat)]
            self.flips.append((time_ns, self.slot_reads, slot))
            return

        instrument_id, sequence = args[0], args[1]
        key = next((key for key, instrument in self.instruments.items()
                    if key & MASK32 == instrument_id and
                    any(item[1] == sequence for item in instrument.pending)), None)
        if key is None:
            self.violation("flip", time_ns, f"no pending record {sequence} of instrument "
                           f"{instrument_id} in the pool")
            return
        bits = self.pool_errors.setdefault((key, sequence), set())
        bits.symmetric_difference_update(args[2:])
        # The pool releases a record whatever its check bits say, so only its count is
        # predicted when two bits of a group are wrong.
        for group in {bit // POOL_GROUP_BITS for bit in bits}:
            wrong = [bit for bit in bits if bit // POOL_GROUP_BITS == group]
            if len(wrong) > 2 or (len(wrong) == 2 and
                                  any(bit % POOL_GROUP_BITS >= SRAM_CHECK_BITS for bit in wrong)):
                self.violation("flip", time_ns, f"pool record {sequence} of instrument "
                               f"{instrument_id} has bits {wrong} of one group wrong")
        if not bits:
            del self.pool_errors[(key, sequence)]
        self.flips.append((time_ns, self.key_reads, key))

    def use_beat(self, slot, beat, time_ns):
        """Count the error of a beat that a scan or decision uses; 0, 1 or 2 bits."""
        if slot in self.flip_slots:
            self.slot_reads.setdefault(slot, []).append(time_ns)
        wrong = min(len(self.sram_errors.get((slot, beat), ())), 2)
        if wrong:
            self.counters[ECC_COUNTERS[wrong]] += 1
        return wrong

    def scan(self, key, time_ns):
        """Probe as the engine does, returning (outcome, slot).

        The outcome is 'found' or 'empty', 'refused' (slot None), 'lost' for the key's
        own slot with an uncorrectable beat 1, or 'relocated' for the first slot with an
        uncorrectable beat 0 that a scan passed without finding the key. Such a slot is
        passed as another key's. Beats read past the end of the scan are not used, so
        not counted."""
        instrument = self.instruments.get(key)
        if instrument is not None and not self.flip_slots:
            return "found", instrument.slot
        home = formats.home_slot(key)
        first_bad = None
        for displacement in range(formats.PROBE_LIMIT):
            slot = (home + displacement) & SLOT_MASK
            if self.use_beat(slot, 0, time_ns) == 2:
                if first_bad is None:
                    first_bad = slot
                self.check_recent(key, time_ns)
                continue
            owner = self.slots.get(slot)
            if owner == key:
                if self.use_beat(slot, 1, time_ns) == 2:
                    self.check_recent(key, time_ns)
                    return "lost", slot
                return "found", slot
            if owner is None:
                return ("relocated", first_bad) if first_bad is not None else ("empty", slot)
        return ("relocated", first_bad) if first_bad is not None else ("refused", None)

    def note_operation(self, key, time_ns):
        if key & MASK32 in self.flip_ids:
            self.key_reads.setdefault(key, []).append(time_ns)

    def check_recent(self, key, time_ns):
        settled = self.last_settled.get(key)
        if settled is not None and self.decisions - settled <= GUARD_RECENT_DECISIONS:
            self.violation("flip", time_ns, f"instrument {key & MASK32} meets an uncorrectable "
                           f"beat {self.decisions - settled} decisions after its last one")

    @staticmethod
    def slot_state(instrument):
        return (instrument.expected, instrument.gap_first, instrument.gap_length,
                instrument.shard, len(instrument.pending), instrument.recovering)

    def write_slot(self, slot):
        """A decision that changes the slot writes both beats, with fresh check bits."""
        self.sram_errors.pop((slot, 0), None)
        self.sram_errors.pop((slot, 1), None)

    def read_record(self, key, sequence):
        bits = self.pool_errors.get((key, sequence), ())
        groups = [sum(bit // POOL_GROUP_BITS == group for bit in bits)
                  for group in {bit // POOL_GROUP_BITS for bit in bits}]
        if groups:
            self.counters[ECC_COUNTERS[min(max(groups), 2)]] += 1

    def walk_list(self, instrument, time_ns):
        # An insert or a LOOKUP reads the tail, the head and the words it walks past.
        if any(key == instrument.key for key, _ in self.pool_errors):
            self.violation("flip", time_ns, f"instrument {instrument.key & MASK32} walks a list "
                           "with a flipped pool word")

    def check_flips(self):
        for time_ns, reads, where in self.flips:
            for read in reads.get(where, []):
                if abs(read - time_ns) < GUARD_FLIP_NS:
                    name = f"slot {where:05x}" if reads is self.slot_reads else \
                        f"instrument {where & MASK32}"
                    self.violation("flip", read, f"{name} is read "
                                   f"{(read - time_ns) / 1000:+.1f} us from a flip of its words")

    def check_recovery_writes(self):
        """A SNAPSHOT_RECOVERY change too close to a decision of its venue that reads it."""
        for time_ns, changed, requested in self.recovery_writes:
            for venue in range(2):
                if not changed >> venue & 1:
                    continue
                uses = sorted(self.recovery_uses[venue])
                index = bisect.bisect_left(uses, time_ns - GUARD_RECOVERY_WRITE_NS)
                if index < len(uses) and uses[index] < time_ns + GUARD_RECOVERY_WRITE_NS:
                    self.violation("recovery write", time_ns if requested is None else requested,
                                   f"SNAPSHOT_RECOVERY for venue {'XY'[venue]} delivered "
                                   f"{(time_ns - uses[index]) / 1000:+.1f} us from a decision "
                                   "that reads it")

    def on_clock_lost(self, time_ns, line):
        if self.link_down[line]:
            self.reset(f"rx{line}", time_ns, 0)

    def on_config(self, time_ns, address, data, requested=None):
        if address == formats.REG_SNAPSHOT_RECOVERY:
            changed = (self.config.get(address) ^ data) & 3
            self.recovery_writes.append((time_ns, changed, requested))
        if address == formats.REG_DOMAIN_RESET:
            for domain, bit in formats.DOMAIN_RESET_BITS.items():
                if data >> bit & 1:
                    self.reset(domain, time_ns, RESET_PULSE_NS)
            return
        if address == formats.REG_TIME_SECONDS:
            self.arm_time = time_ns
        for line in range(LINES):
            if address == formats.reg_offset_hi(line):
                self.check_offset_write(time_ns, line)
        self.config.write(address, data)

    def check_offset_write(self, time_ns, line):
        starts = self.frame_starts[line]
        index = bisect.bisect_left(starts, time_ns - GUARD_OFFSET_NS)
        if index < len(starts) and starts[index] < time_ns + GUARD_OFFSET_NS:
            self.violation("offset write", time_ns,
                           f"line {line} frame starts {(starts[index] - time_ns) / 1000:+.1f} us "
                           "from its offset change", line=line)

    def clear_counters(self, domain):
        for name, (_, clear) in formats.COUNTERS.items():
            if clear == domain:
                self.counters[name] = 0

    def reset(self, domain, time_ns, duration):
        end = time_ns + duration
        if domain.startswith("rx"):
            line = int(domain[2])
            self.flush_line(line)
            self.decoder_last[line] = None
            self.rx_reset_until[line] = max(self.rx_reset_until[line], end + FLUSH_NS)
            self.clear_counters(domain)
        elif domain == "state":
            for shard in range(SHARDS):
                self.drain(shard, time_ns)
                if self.queue[shard]:
                    self.violation("state reset", time_ns,
                                   f"shard {shard} queue holds {len(self.queue[shard])} records")
                self.queue[shard].clear()
            for line in range(LINES):
                self.flush_line(line)
            self.last = [0] * LINES
            self.last_update = [None] * LINES
            self.released = 0
            self.instruments.clear()
            self.slots.clear()
            self.pool_used = 0
            self.timers.clear()
            self.sram_errors.clear()
            self.pool_errors.clear()
            self.clear_counters("state")
            self.state_closed_until = end + FLUSH_NS
            sweep_end = end + FLUSH_NS + self.sweep_ns
            self.state_blocked_until = sweep_end
            self.push(sweep_end, "sweep_done")
        elif domain == "tx":
            for shard in range(SHARDS):
                self.drain(shard, time_ns)
                if self.queue[shard]:
                    self.violation("tx reset", time_ns,
                                   f"shard {shard} queue holds {len(self.queue[shard])} records")
                self.queue[shard].clear()
                self.tx_free[shard] = end + FLUSH_NS
                self.emit(shard, formats.RESET_NOTICE, end)
            self.tx_blocked_until = end + FLUSH_NS
            self.time_loaded = False
            self.config.time_armed = False
            self.set_time_valid(time_ns, False)
            self.clear_counters("tx")

    def on_sweep_done(self, time_ns):
        for shard in range(SHARDS):
            self.emit(shard, formats.RESET_NOTICE, time_ns)

    def check_reset_take(self, time_ns, line, head):
        for domain, start, end in self.reset_windows:
            if domain == f"rx{line}" and abs(time_ns - start) < GUARD_RESET_NS:
                self.violation("rx reset", time_ns, f"line {line} record taken near its reset",
                               head, delay_ns=GUARD_RESET_NS * 2)
            if domain == "state" and 0 <= start - time_ns < GUARD_RESET_NS:
                self.violation("state reset", time_ns, "record taken just before a state reset",
                               head, delay_ns=end + self.sweep_ns + GUARD_RESET_NS - time_ns)

    # time base

    def set_time_valid(self, time_ns, valid, base_local=None, base_time=None):
        self.time_valid = valid
        self.time_valid_log.append((time_ns, valid, base_local, base_time))

    def tx_local_time(self, time_ns):
        entry = self.time_base
        return entry[0] + (time_ns - entry[1])

    def pps_edge(self, time_ns):
        if self.arm_time is not None and 0 <= time_ns - self.arm_time < GUARD_PPS_NS:
            self.violation("pps", time_ns, "edge too close to a TIME_SECONDS write")
        if self.config.time_armed:
            seconds = self.config.get(formats.REG_TIME_SECONDS)
            self.load_time(time_ns, seconds * formats.NS_PER_SECOND)
            self.config.time_armed = False
        elif self.time_loaded:
            local = self.tx_local_time(time_ns)
            nearest = (local + formats.NS_PER_SECOND // 2) // formats.NS_PER_SECOND \
                * formats.NS_PER_SECOND
            error = local - nearest
            candidate = self.time_candidate
            if abs(abs(error) - PPS_LIMIT_NS) < GUARD_PPS_NS:
                self.violation("pps", time_ns, f"edge {error / 1000:+.1f} us from the second")
            if abs(error) <= PPS_LIMIT_NS:
                self.load_time(time_ns, nearest)
            elif candidate is not None and \
                    abs(time_ns - candidate[0] - formats.NS_PER_SECOND) <= PPS_LIMIT_NS:
                self.load_time(time_ns, candidate[1] + formats.NS_PER_SECOND)
            else:
                self.time_candidate = (time_ns, nearest)
                self.set_time_valid(time_ns, False)
        self.last_edge = time_ns
        self.push(time_ns + PPS_TIMEOUT_NS, "pps_timeout", time_ns)

    def load_time(self, time_ns, local):
        self.time_base = (local, time_ns)
        self.time_loaded = True
        self.time_candidate = None
        self.set_time_valid(time_ns, True, local, time_ns)

    def on_pps_timeout(self, time_ns, edge):
        if self.last_edge == edge:
            self.time_candidate = None
            if self.time_valid:
                self.set_time_valid(time_ns, False)


# entry points

def simulate(session):
    return Model(session).run()


# Frame counts follow the capture, not the records
PREDICTED = [name for name, (_, domain) in formats.COUNTERS.items()
             if not name.startswith(("SHARD_FRAMES", "SHARD_ABORTS"))]


def write_expected(prediction, directory):
    folder = os.path.join(directory, "expected")
    os.makedirs(folder, exist_ok=True)
    for shard in range(SHARDS):
        formats.write_records(os.path.join(folder, f"shard{shard}.records"),
                              prediction.records(shard))
    formats.write_counters(os.path.join(folder, "counters.txt"),
                           {name: prediction.counters[name] & MASK32 for name in PREDICTED})


def read_preload(path):
    """SRAM words by address from a $readmemh file with @address lines."""
    words = {}
    address = 0
    with open(path) as handle:
        for text in handle:
            for item in text.split("//", 1)[0].split():
                if item.startswith("@"):
                    address = int(item[1:], 16)
                else:
                    words[address] = int(item, 16)
                    address += 1
    return words


def preload_table(words):
    """Decode the occupied slots of preloaded words as (slot, key, expected, shard)."""
    from .generator import key_unhash, secded_check
    slot_mask = (1 << formats.SLOT_BITS) - 1
    table = []
    for address in sorted(words):
        if address & 1:
            continue
        beats = [words[address], words.get(address + 1, 0)]
        for beat in beats:
            if secded_check(beat >> 8) != beat & 0xFF:
                raise ValueError(f"preloaded word at {address:05x} has bad check bits")
        tag, sequence = beats[0] >> 8, beats[1] >> 8
        if not tag >> 63:
            continue
        if not (tag >> 41) & 1:
            raise ValueError(f"preloaded slot {address >> 1:05x} has a pending list")
        slot = address >> 1
        home = (slot - (tag >> 44 & 0x1F)) & slot_mask
        key = key_unhash((tag >> 49 & 0x3FFF) << formats.SLOT_BITS | home)
        table.append((slot, key, sequence >> 32, tag >> 42 & 3))
    return table


def predict(directory, log=print):
    loaded = session_io.load(directory)
    preload = loaded.meta.get("preload")
    if preload:
        loaded.preload_table = preload_table(read_preload(os.path.join(directory, preload["file"])))
        log(f"predict: table preloaded with {len(loaded.preload_table)} instruments")
    log(f"predict: session {loaded.name}, "
        f"{sum(len(frames) for frames in loaded.frames)} frames, {len(loaded.events)} events")
    prediction = simulate(loaded)
    write_expected(prediction, directory)
    for shard in range(SHARDS):
        records = prediction.records(shard)
        updates = sum(record.kind == KIND_UPDATE for record in records)
        snapshots = sum(record.kind == KIND_SNAPSHOT for record in records)
        notices = sum(record.kind == KIND_GAP for record in records)
        resets = sum(record.kind == KIND_RESET for record in records)
        log(f"predict: shard {shard}: {updates} updates, {snapshots} snapshots, "
            f"{notices} gap notices, {resets} reset notices")
    for note in prediction.notes:
        log(f"predict: note: {note}")
    for violation in prediction.violations:
        log(f"predict: guard violation: {violation.text()}")
    return prediction
