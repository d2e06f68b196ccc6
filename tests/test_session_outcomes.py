# Reference-model outcomes of the descriptor, lost-state, receive-error and gap-queue sessions

import os

import pytest

from conftest import BUILD
from gmd_model import formats, generator, reference
from gmd_model import session as session_io
from gmd_model.formats import FLAG_FIRST, KIND_GAP, KIND_UPDATE, LINES, SHARDS

OUTCOMES = os.path.join(BUILD, "outcomes")
STATE_LOST = 6
SPARE_X = 100_000 + generator.SPARE_INSTRUMENT
SPARE_Y = 200_000 + generator.SPARE_INSTRUMENT
ACCOUNTED = ("MESSAGES_OUT", "DUPLICATES", "REFUSALS", "GAP_DISCARDS")


class CommitRecorder(reference.Model):
    """The reference model, noting the buffer fill that each packet found on arrival."""

    def __init__(self, session):
        super().__init__(session)
        self.commits = []

    def on_commit(self, time_ns, line, packet_seq, records, venue, arrival):
        used = self.reorder_used[line]
        capacity = self.reorder_capacity(line)
        drops = self.counters[f"OVERFLOW_DROPS_{line}"]
        super().on_commit(time_ns, line, packet_seq, records, venue, arrival)
        self.commits.append((line, used, capacity, len(records),
                             self.counters[f"OVERFLOW_DROPS_{line}"] != drops))


@pytest.fixture(scope="module")
def predicted():
    results = {}

    def run(name):
        if name not in results:
            folder = os.path.join(OUTCOMES, name)
            print(f"generating {name}")
            generator.generate(name, folder, log=lambda text: None)
            model = CommitRecorder(session_io.load(folder))
            prediction = model.run()
            assert [violation.text() for violation in prediction.violations] == []
            results[name] = (prediction, model, session_io.load(folder))
        return results[name]
    return run


def records_of(prediction):
    return [record for shard in range(SHARDS) for record in prediction.records(shard)]


def stream(prediction, instrument):
    """Updates and notices of one instrument in shard order, with the shard of each."""
    return [(shard, record) for shard in range(SHARDS) for record in prediction.records(shard)
            if record.instrument == instrument and record.kind in (KIND_UPDATE, KIND_GAP)]


def state_lost_notices(prediction):
    return [record for record in records_of(prediction)
            if record.kind == KIND_GAP and record.quantity == STATE_LOST]


def check_recovery(prediction, instrument, first):
    """A state-lost notice of length 0 for FIRST, then update FIRST flagged FIRST on the same shard."""
    items = stream(prediction, instrument)
    positions = [index for index, (_, record) in enumerate(items)
                 if record.kind == KIND_GAP and record.quantity == STATE_LOST]
    assert positions, f"instrument {instrument}: no state-lost notice"
    matches = [index for index in positions if items[index][1].seq == first]
    assert matches, f"instrument {instrument}: no state-lost notice for sequence {first}"
    index = matches[0]
    shard, notice = items[index]
    assert notice.price == 0
    assert index + 1 < len(items), f"instrument {instrument}: nothing follows the notice"
    next_shard, update = items[index + 1]
    assert next_shard == shard and update.kind == KIND_UPDATE
    assert update.seq == first and update.flags & FLAG_FIRST


def check_in_sequence_after(prediction, instrument, first, count):
    updates = [record.seq for _, record in stream(prediction, instrument)
               if record.kind == KIND_UPDATE and record.seq >= first]
    assert updates[:count] == list(range(first, first + count)), f"instrument {instrument}"


def accounting_shortfall(counters, line):
    return counters[f"MESSAGES_IN_{line}"] - sum(counters[f"{name}_{line}"] for name in ACCOUNTED)


def test_descriptor_fill_drops_only_when_records_do_not_fit(predicted):
    prediction, model, _ = predicted("descriptor_fill")
    commits = [item for item in model.commits if item[0] == 0]
    drops = [item for item in commits if item[4]]
    print(f"descriptor_fill: {len(commits)} packets, {len(drops)} dropped")
    assert drops, "no packet was dropped"
    for _, used, capacity, size, dropped in commits:
        assert capacity in (formats.REORDER_DEPTH, formats.REORDER_DEPTH + 1)
        assert dropped == (used + size > capacity), (used, capacity, size, dropped)
    first = commits.index(drops[0])
    assert first == formats.REORDER_DEPTH + 1, f"first drop at packet {first}"
    assert prediction.counters["OVERFLOW_DROPS_0"] == len(drops)


def test_lost_beat1(predicted):
    prediction, _, _ = predicted("lost_beat1")
    counters = prediction.counters
    assert counters["STATE_LOSSES"] == 2
    assert len(state_lost_notices(prediction)) == 2
    check_recovery(prediction, SPARE_X, 6)
    check_recovery(prediction, SPARE_Y, 3)
    check_in_sequence_after(prediction, SPARE_X, 6, 3)
    check_in_sequence_after(prediction, SPARE_Y, 3, 3)

    # The pending 3 and 4 are discarded, never sent
    sent = {record.seq for _, record in stream(prediction, SPARE_X) if record.kind == KIND_UPDATE}
    assert not sent & {3, 4}
    assert sum(counters[f"GAP_DISCARDS_{line}"] for line in (0, 1)) >= 2
    assert counters["POOL_IN_USE"] == 0
    for line in range(LINES):
        assert accounting_shortfall(counters, line) == 0, f"line {line}"


def test_lost_beat0(predicted):
    prediction, _, loaded = predicted("lost_beat0")
    cluster = generator.Generator(generator.load_definition("lost_beat0"), 54,
                                  lambda text: None).spare_cluster(0)
    counters = prediction.counters
    assert counters["STATE_LOSSES"] == 3
    check_recovery(prediction, cluster[0], 2)
    check_recovery(prediction, cluster[3], 1)
    check_recovery(prediction, SPARE_Y, 5)
    check_in_sequence_after(prediction, cluster[0], 2, 2)
    check_in_sequence_after(prediction, cluster[2], 1, 2)
    check_in_sequence_after(prediction, SPARE_Y, 5, 3)

    # The expiry on venue Y's lost slot declares nothing
    reasons = [record.quantity for _, record in stream(prediction, SPARE_Y) if record.kind == KIND_GAP]
    assert reasons == [STATE_LOST]
    assert counters["POOL_IN_USE"] == 0

    # The old owner of the second slot comes back as a new key, FIRST and no notice
    items = stream(prediction, cluster[1])
    assert all(record.kind == KIND_UPDATE for _, record in items)
    returned = [record for _, record in items if record.seq == 2]
    assert returned and returned[0].flags & FLAG_FIRST
    for line in range(LINES):
        assert accounting_shortfall(counters, line) == 0, f"line {line}"


def test_lost_pending(predicted):
    prediction, _, _ = predicted("lost_pending")
    counters = prediction.counters
    assert counters["STATE_LOSSES"] == 1
    check_recovery(prediction, SPARE_X, 5)
    check_in_sequence_after(prediction, SPARE_X, 5, 3)

    # The pool sweep frees the pending word of the lost list and counts its record
    assert counters["POOL_IN_USE"] == 0
    assert counters["POOL_SWEPT"] == 1
    assert sum(accounting_shortfall(counters, line) for line in (0, 1)) == 0


@pytest.mark.parametrize("name, counter, bad", [
    ("rx_preamble", "RX_PREAMBLE_ERRORS", {0: 4, 3: 3}),
    ("rx_oversize", "RX_OVERSIZE", {1: 2, 2: 2}),
])
def test_receive_errors(predicted, name, counter, bad):
    prediction, _, loaded = predicted(name)
    counters = prediction.counters
    for line in range(LINES):
        frames = len(loaded.frames[line])
        counted = sum(counters[f"{item}_{line}"] for item in
                      ("FRAMES", "FCS_ERRORS", "FILTERED", "RX_OVERSIZE", "RX_PREAMBLE_ERRORS"))
        assert counters[f"{counter}_{line}"] == bad.get(line, 0), f"line {line}"
        assert counted == frames, f"line {line}: {counted} frames counted of {frames}"
        assert counters[f"PACKET_GAPS_{line}"] == 0, f"line {line}"


def test_gap_queue_full(predicted):
    prediction, _, _ = predicted("gap_queue_full")
    notices = [record for record in records_of(prediction) if record.kind == KIND_GAP]
    full = [record for record in notices if record.quantity == formats.GAP_TIMER_FULL]
    expired = [record for record in notices if record.quantity == formats.GAP_TIMER]
    print(f"gap_queue_full: {len(full)} reason 5, {len(expired)} reason 1")
    assert len(full) == 1100 - formats.TIMER_DEPTH
    assert len(expired) == formats.TIMER_DEPTH
    assert prediction.counters["TIMER_EXPIRIES"] == formats.TIMER_DEPTH
    assert all(record.seq == 2 and record.price == 1 for record in full + expired)


def test_offset_raise(predicted):
    prediction, _, loaded = predicted("offset_raise")
    writes = [event for event in loaded.events if event.kind == "write"]
    assert len(writes) == 8
    for line in range(LINES):
        assert prediction.counters[f"LATE_{line}"] == 0, f"line {line}"
        assert accounting_shortfall(prediction.counters, line) == 0, f"line {line}"


def test_list_cap_lowered(predicted):
    prediction, _, loaded = predicted("list_cap_lowered")
    writes = [event for event in loaded.events
              if event.kind == "write" and event.args == (formats.REG_LIST_CAP, 3)]
    assert len(writes) == 1, "no LIST_CAP write of 3"

    # Find the fill and the run behind it on the spare instrument's shard
    items = stream(prediction, SPARE_X)
    assert {shard for shard, _ in items} == {items[0][0]}
    shard = items[0][0]
    assert [record.kind for _, record in items] == [KIND_UPDATE] * len(items), "a gap notice was sent"
    assert [record.seq for _, record in items] == list(range(1000, 1107))
    flags = [record.flags for _, record in items]
    assert flags == [FLAG_FIRST, 0] + [formats.FLAG_DEFERRED] * 104 + [0]

    # Check the run follows the fill at once, after the write
    outputs = prediction.shards[shard]
    fill = next(index for index, output in enumerate(outputs)
                if output.record.instrument == SPARE_X and output.record.seq == 1001)
    assert outputs[fill].time_ns > writes[0].time_ns
    run = [output.record.seq for output in outputs[fill + 1:fill + 105]]
    assert run == list(range(1002, 1106))

    # Check every shard sends later updates and the pool empties
    last = next(output.time_ns for output in outputs
                if output.record.instrument == SPARE_X and output.record.seq == 1106)
    later = [sum(output.time_ns > last and output.record.kind == KIND_UPDATE
                 for output in prediction.shards[other]) for other in range(SHARDS)]
    print(f"list_cap_lowered: fill at {outputs[fill].time_ns / 1000:.1f} us, updates after 1106 "
          f"by shard {later}")
    assert min(later) > 0
    assert prediction.counters["POOL_IN_USE"] == 0
    assert prediction.counters["LIST_CAPS"] == 0
