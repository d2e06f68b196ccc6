# Walk sessions: each holds the case it is named for

import os

import pytest

from conftest import BUILD
from gmd_model import formats, generator, reference
from gmd_model import session as session_io

GEN = os.path.join(BUILD, "walk-sessions")
D = formats.FLAG_DEFERRED

# A run this long takes a walker context at least 300 cycles at one word every 3 cycles
LONG_RUN = 100
# Decisions that may lie between two operations that meet inside one walk
NEAR = 8


class TraceModel(reference.Model):
    """The reference model, unchanged, with a row for every engine operation: time, key,
    what it was, pool words and timer entries before and after, and what it sent."""

    def __init__(self, session):
        super().__init__(session)
        self.rows = []
        self.resets = []

    def start_row(self, time_ns, kind, key, seq):
        row = {"time": time_ns, "kind": kind, "key": key, "seq": seq, "outputs": [], "shard": None,
               "pool_before": self.pool_used, "timers_before": len(self.timers)}
        self.rows.append(row)
        return row

    def end_row(self, row):
        row["pool_after"] = self.pool_used
        row["timers_after"] = len(self.timers)
        row["deferred"] = sum(record.kind in (formats.KIND_UPDATE, formats.KIND_SNAPSHOT) and
                              bool(record.flags & D) for record in row["outputs"])
        row["reasons"] = [record.quantity for record in row["outputs"]
                          if record.kind == formats.KIND_GAP]

    def engine_message(self, time_ns, record, head):
        key = formats.key_of(record.venue(), record.instrument)
        kind = "snapshot" if record.kind == formats.KIND_SNAPSHOT else "update"
        row = self.start_row(time_ns, kind, key, record.seq)
        super().engine_message(time_ns, record, head)
        self.end_row(row)

    def expire(self, time_ns):
        _, key, _, _ = self.timers[0]
        row = self.start_row(time_ns, "expiry", key, None)
        super().expire(time_ns)
        self.end_row(row)

    def finish_op(self, time_ns, op, instrument, outputs, cause, head, expected_before):
        super().finish_op(time_ns, op, instrument, outputs, cause, head, expected_before)
        if self.rows and outputs:
            self.rows[-1]["outputs"] = list(outputs)
            self.rows[-1]["shard"] = instrument.shard

    def reset(self, domain, time_ns, duration):
        for shard in range(formats.SHARDS):
            self.drain(shard, time_ns)
        self.resets.append({"domain": domain, "time": time_ns, "end": time_ns + duration,
                            "pool": self.pool_used, "timers": len(self.timers),
                            "queued": [len(queue) for queue in self.queue]})
        super().reset(domain, time_ns, duration)


def trace(name):
    folder = os.path.join(GEN, name)
    print(f"generating {name}")
    generator.generate(name, folder, log=lambda text: None)
    loaded = session_io.load(folder)
    model = TraceModel(loaded)
    prediction = model.run()
    return model, prediction


def long_runs(rows, kinds=("update", "expiry", "snapshot")):
    return [index for index, row in enumerate(rows)
            if row["kind"] in kinds and row["deferred"] >= LONG_RUN]


def next_of_key(rows, index):
    """Decisions among the next NEAR that are updates of the same key."""
    return [other for other in range(index + 1, min(len(rows), index + 1 + NEAR))
            if rows[other]["key"] == rows[index]["key"] and rows[other]["kind"] == "update"]


def fills(rows):
    return long_runs(rows, ("update",))


def around(rows, index):
    """The decisions within NEAR before and after one."""
    return (range(max(0, index - NEAR), index), range(index + 1, min(len(rows), index + 1 + NEAR)))


def hot_next(model):
    if not any(next_of_key(model.rows, index) for index in fills(model.rows)):
        return [f"no fill releases {LONG_RUN} records or more with the key's next update "
                f"within {NEAR} decisions"]
    return []


def two_shards(model):
    rows = model.rows
    for first in fills(rows):
        for second in fills(rows):
            if not 0 < second - first <= NEAR or rows[first]["shard"] == rows[second]["shard"]:
                continue
            # Count the other shards' decisions within 10 us of the two fills
            busy = {rows[first]["shard"], rows[second]["shard"]}
            near = [row for row in rows if abs(row["time"] - rows[first]["time"]) <= 10_000
                    and row["shard"] is not None and row["shard"] not in busy]
            counts = [sum(row["shard"] == shard for row in near)
                      for shard in range(formats.SHARDS) if shard not in busy]
            if min(counts) >= 15:
                return []
            return [f"other shards send only {counts} records within 10 us of the two fills"]
    return [f"no two fills of {LONG_RUN} records or more on two shards within {NEAR} decisions"]


def pool_full(model):
    rows = model.rows
    for index in fills(rows):
        if rows[index]["pool_before"] != formats.POOL_DEPTH - 1:
            continue
        before, after = around(rows, index)
        inserts = [other for other in after if rows[other]["pool_after"] > rows[other]["pool_before"]]
        if any(rows[other]["pool_before"] == formats.POOL_DEPTH for other in before) and len(inserts) >= 2:
            return []
    return [f"no fill of {LONG_RUN} records or more with the pool one word from full, just after "
            f"it was full and with two inserts or more right behind it"]


def timer_full(model):
    rows = model.rows
    for index in fills(rows):
        row = rows[index]
        if (row["timers_before"], row["timers_after"]) != (formats.TIMER_DEPTH - 1, formats.TIMER_DEPTH):
            continue
        before, after = around(rows, index)
        pushed = any(rows[other]["timers_after"] > rows[other]["timers_before"] for other in before)
        declared = any(formats.GAP_TIMER_FULL in rows[other]["reasons"] for other in after)
        if pushed and declared:
            return []
    return [f"no fill of {LONG_RUN} records or more that takes the last gap-timer entry between a "
            f"decision that takes the one before and a reason-5 declaration"]


def timer_void(model):
    rows = model.rows
    for index in fills(rows):
        row = rows[index]
        # A fill that leaves a list pushes a timer or declares reason 5
        if (row["timers_before"], row["timers_after"]) != (formats.TIMER_DEPTH - 1,) * 2 or \
                formats.GAP_TIMER_FULL in row["reasons"]:
            continue
        _, after = around(rows, index)
        pushed = [other for other in after if rows[other]["timers_after"] == formats.TIMER_DEPTH
                  and rows[other]["timers_before"] == formats.TIMER_DEPTH - 1]
        declared = [other for other in after if formats.GAP_TIMER_FULL in rows[other]["reasons"]]
        if pushed and declared and pushed[0] < declared[0]:
            return []
    return [f"no fill of {LONG_RUN} records or more that empties its list with the gap-timer queue "
            f"one entry from full, followed by a push that takes the last entry and a reason-5 "
            f"declaration"]


def shard_move(model):
    rows = model.rows
    for index in fills(rows):
        first = rows[index]["outputs"][0]
        if first.kind == formats.KIND_GAP and first.quantity == formats.GAP_SHARD_MOVE and \
                next_of_key(rows, index):
            return []
    return [f"no fill of {LONG_RUN} records or more behind a shard-move notice with the key's next "
            f"update within {NEAR} decisions"]


def snap_flush(model):
    rows = model.rows
    list_cap = model.config.list_cap
    for index in long_runs(rows, ("snapshot",)):
        row = rows[index]
        if row["pool_before"] - row["pool_after"] == list_cap - 1 and row["pool_after"] == 0 and \
                formats.GAP_SNAPSHOT in row["reasons"] and next_of_key(rows, index):
            return []
    return [f"no snapshot that flushes a list of LIST_CAP - 1 ({list_cap - 1}) records and releases "
            f"{LONG_RUN} or more, with the key's next update within {NEAR} decisions"]


def resets(model, domain):
    return [reset for reset in model.resets if reset["domain"] == domain]


def reset_state(model):
    for reset in resets(model, "state"):
        ahead = [row for row in model.rows if row["deferred"] >= LONG_RUN
                 and 0 < reset["time"] - row["time"] <= 100_000]
        behind = [row for row in model.rows if row["deferred"] >= LONG_RUN and row["time"] > reset["end"]]
        if ahead and behind and reset["pool"] and reset["timers"]:
            return []
    return [f"no state reset with a run of {LONG_RUN} records or more within 100 us ahead of it, "
            f"a list and a gap-timer entry pending at it, and a run of {LONG_RUN} or more after it"]


def reset_tx(model):
    for reset in resets(model, "tx"):
        if any(row["kind"] == "expiry" and row["deferred"] >= LONG_RUN and
               reset["time"] <= row["time"] <= reset["end"] + reference.FLUSH_NS for row in model.rows):
            return []
    return [f"no gap-timer expiry that releases {LONG_RUN} records or more while the transmit domain is "
            "in reset or flushing"]


# Each session with its case, and an older session that comes close to the case and lacks it
CASES = {
    "walk_hot_next": (hot_next, "hot_expiry"),
    "walk_two_shards": (two_shards, "walk_hot_next"),
    "walk_pool_full": (pool_full, "pool_full"),
    "walk_timer_full": (timer_full, "gap_queue_full"),
    "walk_timer_void": (timer_void, "walk_timer_full"),
    "walk_shard_move": (shard_move, "shard_move"),
    "walk_snap_flush": (snap_flush, "snap_list_cap"),
    "walk_reset_state": (reset_state, "reset_state"),
    "walk_reset_tx": (reset_tx, "reset_tx"),
}


@pytest.fixture(scope="module")
def traced():
    results = {}

    def get(name):
        if name not in results:
            results[name] = trace(name)
        return results[name]
    return get


@pytest.mark.parametrize("name", sorted(CASES))
def test_session_holds_its_case(name, traced):
    model, prediction = traced(name)
    assert not prediction.violations
    assert CASES[name][0](model) == []


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_check_fails_without_the_case(name, traced):
    check, other = CASES[name]
    model, _ = traced(other)
    problems = check(model)
    print(f"{name} check on {other}: {problems}")
    assert problems


# The counters of every walk session come out as in release 1.1: the pool empties and the
# per-line identity holds
@pytest.mark.parametrize("name", sorted(CASES))
def test_walk_session_counters(name, traced):
    _, prediction = traced(name)
    counters = prediction.counters
    assert counters["POOL_IN_USE"] == 0
    for line in range(formats.LINES):
        assert counters[f"MESSAGES_IN_{line}"] == counters[f"MESSAGES_OUT_{line}"] + \
            counters[f"DUPLICATES_{line}"] + counters[f"REFUSALS_{line}"] + counters[f"GAP_DISCARDS_{line}"]
