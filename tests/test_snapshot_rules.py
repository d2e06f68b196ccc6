# Snapshot recovery rules of the reference model

import pytest

from gmd_model import engine_ref, formats
from gmd_model.formats import (FLAG_DEFERRED, FLAG_FIRST, FLAG_LATE, KIND_GAP, KIND_SNAPSHOT,
                               MASK32, Record)

INSTRUMENT = 4242
KEY = formats.key_of(0, INSTRUMENT)
SLOT = formats.home_slot(KEY)
SHARD = formats.shard_index(KEY) & 3
US = 1000
GAP_TIMEOUT = 1000 * US

TIMER, LIST_CAP, LATE_GAP, MOVE, TIMER_FULL, STATE_LOST, SNAPSHOT = range(1, 8)


def update(seq, line=0, late=False, instrument=INSTRUMENT, venue=0):
    return Record(line=line + 2 * venue, msg_type=0x4D, timestamp=1_000_000 + seq,
                  instrument=instrument, seq=seq & MASK32, price=seq * 3, quantity=7,
                  packet_seq=seq & 0xFFFF, msg_index=1, flags=FLAG_LATE if late else 0)


def snapshot(seq, line=0, late=False, instrument=INSTRUMENT, venue=0):
    return Record(kind=KIND_SNAPSHOT, line=line + 2 * venue, msg_type=0x53,
                  timestamp=2_000_000 + (seq & 0xFFFF), instrument=instrument, seq=seq & MASK32,
                  price=-seq, quantity=900, packet_seq=0x8000 | (seq & 0xFFF), msg_index=2,
                  flags=FLAG_LATE if late else 0)


class Engine:
    """The model's engine fed one operation at a time, with recovery on for venue X."""

    def __init__(self, recovery=1):
        self.reference = engine_ref.EngineReference()
        self.reference.recovery(recovery)
        self.time_ns = 0

    def send(self, *records):
        for record in records:
            self.time_ns += 10 * US
            self.reference.record(self.time_ns, record)
        return self

    def expire(self):
        deadline = self.model.timers[0][0]
        self.time_ns = max(self.time_ns, deadline) + 10 * US
        self.reference.expiry(self.time_ns, self.model.timers[0][3])
        return self

    @property
    def model(self):
        return self.reference.model

    @property
    def instrument(self):
        return self.model.instruments.get(KEY)

    def outputs(self, shard=SHARD):
        result = []
        for record in self.reference.outputs(shard):
            if record.kind == KIND_GAP:
                result.append(("gap", record.seq, record.price & MASK32, record.quantity))
            elif record.kind == KIND_SNAPSHOT:
                result.append(("snapshot", record.seq, record.flags))
            else:
                result.append(("update", record.seq, record.flags))
        return result

    def counter(self, name):
        return self.model.counters[name]


def with_gap_declared(recovery=1):
    """Updates 1 and 3, and the expiry that declares 2 lost: E = 4."""
    engine = Engine(recovery).send(update(1), update(3)).expire()
    assert engine.outputs() == [("update", 1, FLAG_FIRST), ("gap", 2, 1, TIMER),
                                ("update", 3, FLAG_DEFERRED)]
    return engine


def discarded(engine, line=0, count=1):
    return engine.counter(f"SNAPSHOT_DISCARDS_{line}") == count and \
        engine.counter(f"GAP_DISCARDS_{line}") >= count


def accounting_holds(engine, taken_in):
    """Per line, in = out + duplicates + refusals + gap discards over what was sent."""
    for line in range(formats.LINES):
        out = sum(engine.counter(f"{name}_{line}") for name in
                  ("MESSAGES_OUT", "DUPLICATES", "REFUSALS", "GAP_DISCARDS"))
        assert out == taken_in.get(line, 0), f"line {line}: {out} accounted, {taken_in.get(line, 0)} in"


# table rows

def test_row_late_is_discarded():
    engine = with_gap_declared()
    engine.send(snapshot(3, late=True))
    assert engine.outputs()[3:] == []
    assert discarded(engine)
    assert engine.instrument.recovering
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [("snapshot", 3, 0)]


def test_row_recovery_clear_is_discarded_and_flag_kept():
    engine = with_gap_declared()
    engine.reference.recovery(0)
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [] and discarded(engine)
    assert engine.instrument.recovering
    engine.reference.recovery(1)
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [("snapshot", 3, 0)]
    assert engine.counter("RECOVERIES") == 1


def test_row_key_not_found_inserts_nothing():
    engine = Engine().send(snapshot(9))
    assert engine.outputs() == [] and discarded(engine)
    assert engine.counter("REFUSALS_0") == 0
    assert KEY not in engine.model.instruments
    engine.send(update(10))
    assert engine.outputs() == [("update", 10, FLAG_FIRST)]
    accounting_holds(engine, {0: 2})


def test_row_beat1_unreadable_leaves_the_slot():
    engine = with_gap_declared()
    engine.model.flip_slots = {SLOT}
    engine.model.sram_errors[(SLOT, 1)] = {30, 50}
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [] and discarded(engine)
    assert engine.model.sram_errors[(SLOT, 1)] == {30, 50}
    # The next update recovers the slot, and the recovered slot is flagged.
    engine.send(update(4))
    assert engine.outputs()[3:] == [("gap", 4, 0, STATE_LOST), ("update", 4, FLAG_FIRST)]
    assert engine.instrument.recovering
    engine.send(snapshot(4))
    assert engine.outputs()[5:] == [("snapshot", 4, 0)]


def test_row_flag_clear_is_discarded():
    engine = Engine().send(update(1), update(2), snapshot(2))
    assert engine.outputs() == [("update", 1, FLAG_FIRST), ("update", 2, 0)]
    assert discarded(engine)
    assert engine.counter("RECOVERIES") == 0


def test_row_older_snapshot_keeps_the_flag():
    engine = with_gap_declared()
    engine.send(snapshot(1))
    assert engine.outputs()[3:] == [] and discarded(engine)
    assert engine.instrument.recovering and engine.instrument.expected == 4
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [("snapshot", 3, 0)]


def test_row_equal_clears_the_flag():
    engine = with_gap_declared()
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [("snapshot", 3, 0)]
    assert not engine.instrument.recovering and engine.instrument.expected == 4
    engine.send(snapshot(3), update(4))
    assert engine.outputs()[4:] == [("update", 4, 0)]
    assert discarded(engine)
    assert engine.counter("RECOVERIES") == 1
    accounting_holds(engine, {0: 5})


def test_row_ahead_flushes_and_releases():
    engine = with_gap_declared()
    engine.send(update(6, line=1), update(7), update(9), update(10))
    timers = len(engine.model.timers)
    engine.send(snapshot(7))
    assert engine.outputs()[3:] == [("gap", 4, 4, SNAPSHOT), ("snapshot", 7, 0)]
    instrument = engine.instrument
    assert instrument.expected == 8 and not instrument.recovering
    assert (instrument.gap_first, instrument.gap_length) == (4, 4)
    assert [item[1] for item in instrument.pending] == [9, 10]
    # 6 and 7 are freed, each a gap discard on its own line, not a snapshot discard
    assert engine.counter("GAP_DISCARDS_1") == 1 and engine.counter("GAP_DISCARDS_0") == 1
    assert engine.counter("SNAPSHOT_DISCARDS_0") == 0
    assert engine.counter("RECOVERIES") == 1 and engine.model.pool_used == 2
    assert len(engine.model.timers) == timers + 1
    # An update inside the snapshot's gap is a gap discard, and the fill releases the run.
    engine.send(update(5), update(8))
    assert engine.outputs()[5:] == [("update", 8, 0), ("update", 9, FLAG_DEFERRED),
                                    ("update", 10, FLAG_DEFERRED)]
    assert engine.counter("GAP_DISCARDS_0") == 2 and engine.counter("DUPLICATES_0") == 0
    accounting_holds(engine, {0: 8, 1: 1})


def test_row_ahead_releases_the_pending_run():
    engine = with_gap_declared()
    engine.send(update(6), update(8), update(9))
    engine.send(snapshot(7))
    assert engine.outputs()[3:] == [("gap", 4, 4, SNAPSHOT), ("snapshot", 7, 0),
                                    ("update", 8, FLAG_DEFERRED), ("update", 9, FLAG_DEFERRED)]
    assert engine.model.pool_used == 0 and engine.instrument.expected == 10


def test_row_ahead_after_a_shard_move():
    engine = with_gap_declared()
    moved = (SHARD + 1) & 3
    engine.reference.shard_write(formats.shard_index(KEY), moved)
    engine.send(snapshot(5))
    assert engine.outputs(moved) == [("gap", 4, 0, MOVE), ("gap", 4, 2, SNAPSHOT),
                                     ("snapshot", 5, 0)]
    assert engine.counter("SHARD_MOVES") == 1


def test_row_equal_after_a_shard_move():
    engine = with_gap_declared()
    moved = (SHARD + 2) & 3
    engine.reference.shard_write(formats.shard_index(KEY), moved)
    engine.send(snapshot(3))
    assert engine.outputs(moved) == [("gap", 4, 0, MOVE), ("snapshot", 3, 0)]


def test_row_ahead_with_the_timer_queue_full_flags_again():
    engine = with_gap_declared()
    engine.send(update(9), update(11))
    # Fill the gap-timer queue with entries that will be stale.
    while len(engine.model.timers) < formats.TIMER_DEPTH:
        engine.model.timers.append((10 ** 12, KEY, 0, SLOT))
    engine.send(snapshot(6))
    # The queue stays full, so every gap left behind the run is declared at once.
    assert engine.outputs()[3:] == [("gap", 4, 3, SNAPSHOT), ("snapshot", 6, 0),
                                    ("gap", 7, 2, TIMER_FULL), ("update", 9, FLAG_DEFERRED),
                                    ("gap", 10, 1, TIMER_FULL), ("update", 11, FLAG_DEFERRED)]
    assert engine.instrument.recovering


def test_row_ahead_saturates_the_last_gap():
    engine = with_gap_declared()
    engine.send(snapshot(4 + 70_000))
    assert engine.outputs()[3:] == [("gap", 4, 70_001, SNAPSHOT), ("snapshot", 70_004, 0)]
    assert engine.instrument.gap_length == 0xFFFF


def test_row_ahead_across_the_wrap():
    top = MASK32 - 1
    engine = Engine().send(update(top - 2), update(top)).expire()
    assert engine.instrument.expected == MASK32
    engine.send(update(0), update(2))
    engine.send(snapshot(0))
    assert engine.outputs()[3:] == [("gap", MASK32, 2, SNAPSHOT), ("snapshot", 0, 0)]
    assert engine.instrument.expected == 1
    assert [item[1] for item in engine.instrument.pending] == [2]


# setting the flag

def test_flag_by_list_cap():
    engine = Engine()
    engine.reference.list_cap(3)
    engine.send(update(1), update(5))
    assert engine.outputs() == [("update", 1, FLAG_FIRST), ("gap", 2, 3, LIST_CAP),
                                ("update", 5, FLAG_DEFERRED)]
    assert engine.instrument.recovering


def test_flag_by_late_update():
    engine = Engine().send(update(1), update(2, late=True))
    assert engine.outputs()[1:] == [("gap", 2, 1, LATE_GAP)]
    assert engine.instrument.recovering
    engine.send(snapshot(2))
    assert engine.outputs()[2:] == [("snapshot", 2, 0)]


def test_flag_by_late_new_key():
    engine = Engine().send(update(7, late=True))
    assert engine.outputs() == [("gap", 7, 1, LATE_GAP)]
    assert engine.instrument.recovering
    engine.send(snapshot(7))
    assert engine.outputs()[1:] == [("snapshot", 7, 0)]


def test_flag_by_full_timer_queue():
    engine = Engine().send(update(1))
    while len(engine.model.timers) < formats.TIMER_DEPTH:
        engine.model.timers.append((10 ** 12, KEY, 0, SLOT))
    engine.send(update(3))
    assert engine.outputs()[1:] == [("gap", 2, 1, TIMER_FULL), ("update", 3, FLAG_DEFERRED)]
    assert engine.instrument.recovering


def test_flag_by_expiry():
    assert with_gap_declared().instrument.recovering


def test_no_flag_by_shard_move():
    engine = Engine().send(update(1))
    engine.reference.shard_write(formats.shard_index(KEY), (SHARD + 1) & 3)
    engine.send(update(2), snapshot(2))
    assert not engine.instrument.recovering
    assert discarded(engine)


def test_no_flag_by_snapshot_notice():
    engine = with_gap_declared()
    engine.send(snapshot(6))
    assert not engine.instrument.recovering
    engine.send(snapshot(6))
    assert engine.counter("RECOVERIES") == 1 and discarded(engine)


def test_no_flag_with_recovery_off():
    engine = with_gap_declared(recovery=0)
    assert not engine.instrument.recovering
    engine.reference.recovery(1)
    engine.send(snapshot(3))
    assert engine.outputs()[3:] == [] and discarded(engine)


def test_flag_follows_its_venue_bit():
    engine = with_gap_declared(recovery=2)
    assert not engine.instrument.recovering
    other = Engine(recovery=2)
    key = formats.key_of(1, INSTRUMENT)
    other.send(update(1, venue=1), update(3, venue=1))
    other.time_ns += GAP_TIMEOUT
    other.reference.expiry(other.time_ns, other.model.timers[0][3])
    assert other.model.instruments[key].recovering


# pool sweep of a slot lost in beat 0

def test_pool_sweep_frees_the_former_list():
    engine = Engine().send(update(1), update(3, line=1), update(4))
    assert engine.model.pool_used == 2
    engine.model.flip_slots = {SLOT}
    engine.model.sram_errors[(SLOT, 0)] = {20, 40}
    engine.send(update(5))
    assert engine.outputs()[1:] == [("gap", 5, 0, STATE_LOST), ("update", 5, FLAG_FIRST)]
    assert engine.model.pool_used == 0
    assert engine.counter("POOL_SWEPT") == 2
    assert engine.counter("GAP_DISCARDS_0") == 1 and engine.counter("GAP_DISCARDS_1") == 1
    assert engine.instrument.recovering
    accounting_holds(engine, {0: 3, 1: 1})


@pytest.mark.parametrize("rows", [["record", "recovery"], ["record"]])
def test_adapter_judges_the_new_counters_once_used(tmp_path, rows):
    prefix = str(tmp_path / "case")
    record = update(1)
    operations = [("recovery 1" if row == "recovery" else f"record {record.hex()}")
                  for row in rows]
    with open(prefix + ".ops", "w") as handle:
        handle.write("".join(f"{10 * (index + 1)} {text}\n" for index, text in enumerate(operations)))
    with open(prefix + ".out", "w") as handle:
        handle.write(f"100 {SHARD} {Record(**{**record.__dict__, 'flags': FLAG_FIRST}).hex()}\n")
    counters = {name: 0 for name in engine_ref.COUNTERS}
    counters["MESSAGES_OUT_0"] = 1
    with open(prefix + ".counters", "w") as handle:
        handle.write("".join(f"{name} {value}\n" for name, value in counters.items()))
    differences = engine_ref.compare(prefix, log=lambda text: None)
    if "recovery" in rows:
        assert sorted(differences) == sorted(f"counter {name} missing from the testbench"
                                             for name in engine_ref.SNAPSHOT_COUNTERS)
    else:
        assert differences == []
