# Snapshot sessions: what the generator writes and what the model predicts

import json
import os

import pytest

from conftest import BUILD, X_CODES, Y_CODES
from gmd_model import formats, generator, reference
from gmd_model import session as session_io

GEN = os.path.join(BUILD, "snapshot-sessions")
SPARE = [100_000 * (venue + 1) + generator.SPARE_INSTRUMENT for venue in range(2)]
F, D = formats.FLAG_FIRST, formats.FLAG_DEFERRED
TIMER, LIST_CAP, LATE, STATE_LOST, SNAPSHOT = 1, 2, 3, 6, 7


@pytest.fixture(scope="module")
def session():
    results = {}

    def run(name, **changes):
        label = name + "".join(f"-{key}" for key in sorted(changes))
        if label not in results:
            folder = os.path.join(GEN, label)
            source = name
            if changes:
                definition = generator.load_definition(name)
                definition.update(changes)
                definition.pop("name")
                os.makedirs(GEN, exist_ok=True)
                source = os.path.join(GEN, label + ".json")
                with open(source, "w") as handle:
                    json.dump(definition, handle)
            print(f"generating {label}")
            generator.generate(source, folder)
            loaded = session_io.load(folder)
            results[label] = (loaded, reference.simulate(loaded))
        return results[label]
    return run


def spare_stream(prediction, venue):
    """The spare instrument's records in send order: ('U', seq, flags), ('S', seq, price,
    quantity) or ('G', first, length, reason)."""
    result = []
    for shard in range(formats.SHARDS):
        for output in prediction.shards[shard]:
            record = output.record
            if record.instrument != SPARE[venue] or record.venue() != venue:
                continue
            if record.kind == formats.KIND_GAP:
                item = ("G", record.seq, record.price, record.quantity)
            elif record.kind == formats.KIND_SNAPSHOT:
                item = ("S", record.seq, record.price, record.quantity)
            else:
                item = ("U", record.seq, record.flags)
            result.append((output.time_ns, item))
    return [item for _, item in sorted(result, key=lambda pair: pair[0])]


def venue_messages(loaded, line):
    """Every message of the line's frames as (packet sequence, index, Message)."""
    layout = formats.line_venue(line)
    result = []
    for _, frame in loaded.frames[line]:
        parsed = formats.parse_frame(frame)
        packet_seq, messages = formats.parse_venue_payload(layout, parsed.payload)
        result += [(packet_seq, index, message) for index, message in enumerate(messages)]
    return result


EXPECTED = {
    "snap_expiry": {
        0: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("U", 5, D), ("U", 6, 0),
            ("G", 7, 3, SNAPSHOT), ("S", 9, 777, 55), ("U", 10, D), ("U", 11, D), ("U", 12, 0)],
        1: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("U", 5, D), ("U", 6, 0),
            ("G", 7, 4, SNAPSHOT), ("S", 10, -321, 8), ("U", 11, D), ("U", 12, 0)]},
    "snap_equal": {
        0: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("U", 5, 0),
            ("S", 5, 505, 50), ("U", 6, 0)],
        1: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("S", 4, 404, 40),
            ("U", 5, 0)]},
    "snap_stale": {
        0: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("U", 5, 0), ("U", 6, 0),
            ("U", 7, 0), ("G", 8, 2, SNAPSHOT), ("S", 9, 99, 9), ("U", 10, D), ("U", 11, 0)]},
    "snap_same_packet": {
        0: [("U", 1, F), ("G", 2, 1, LIST_CAP)] + [("U", seq, D) for seq in range(3, 11)] +
           [("S", 10, 1010, 10), ("U", 11, 0)],
        1: [("U", 1, F), ("G", 2, 1, TIMER), ("U", 3, D), ("S", 3, 303, 3), ("U", 4, 0)]},
    "snap_late": {
        0: [("U", 1, F), ("G", 2, 1, LATE), ("U", 3, 0), ("S", 3, 33, 3)],
        1: [("G", 40, 1, LATE), ("S", 40, 44, 4), ("U", 41, 0)]},
    "snap_state_loss": {
        0: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("G", 5, 0, STATE_LOST),
            ("U", 5, F), ("S", 5, 5, 5)],
        1: [("U", 1, F), ("G", 6, 0, STATE_LOST), ("U", 6, F), ("S", 6, 6, 6)]},
    "snap_toggle": {
        0: [("U", 1, F), ("G", 2, 1, TIMER), ("U", 3, D), ("S", 3, 3, 3), ("U", 4, 0),
            ("G", 5, 1, TIMER), ("U", 6, D)]},
    "snap_list_cap": {
        0: [("U", 1, F), ("U", 2, 0), ("G", 3, 1, TIMER), ("U", 4, D), ("U", 5, 0),
            ("G", 6, 10, SNAPSHOT), ("S", 15, 1515, 15)] + [("U", seq, D) for seq in range(16, 22)] +
           [("U", 22, 0)]},
    "snap_resets": {
        0: [("U", 1, F), ("G", 2, 1, TIMER), ("U", 3, D), ("U", 4, F)],
        1: [("U", 1, F), ("G", 2, 1, TIMER), ("U", 3, D), ("S", 3, 3, 3)]},
    "snap_wrap": {
        0: [("U", 4294967290, F), ("G", 4294967291, 1, TIMER), ("U", 4294967292, D),
            ("U", 4294967293, 0), ("G", 4294967294, 3, SNAPSHOT), ("S", 0, 1, 1), ("U", 1, D),
            ("U", 2, 0)]},
}

# Snapshot discards by line of the snapshot's first copy, from the sessions' descriptions
DISCARDS = {"snap_expiry": {}, "snap_equal": {0: 1}, "snap_stale": {0: 1}, "snap_same_packet": {},
            "snap_late": {}, "snap_state_loss": {0: 1, 2: 1}, "snap_toggle": {0: 2},
            "snap_list_cap": {}, "snap_resets": {0: 1}, "snap_wrap": {}}
# The state-domain reset of snap_resets clears RECOVERIES after venue Y's snapshot
RECOVERIES = {"snap_resets": 0}


@pytest.mark.parametrize("name", sorted(EXPECTED))
def test_spare_streams(name, session):
    _, prediction = session(name)
    assert not prediction.violations
    for venue, wanted in EXPECTED[name].items():
        assert spare_stream(prediction, venue) == wanted, f"venue {'XY'[venue]}"


@pytest.mark.parametrize("name", sorted(EXPECTED))
def test_snapshot_counters(name, session):
    _, prediction = session(name)
    counters = prediction.counters
    taken = sum(item[0] == "S" for stream in EXPECTED[name].values() for item in stream)
    assert counters["RECOVERIES"] == RECOVERIES.get(name, taken)
    for line in range(formats.LINES):
        assert counters[f"SNAPSHOT_DISCARDS_{line}"] == DISCARDS[name].get(line, 0), f"line {line}"
    assert counters["POOL_IN_USE"] == 0


def test_state_loss_sweeps_the_lost_list(session):
    counters = session("snap_state_loss")[1].counters
    assert counters["POOL_SWEPT"] == 1 and counters["STATE_LOSSES"] == 2


def test_snapshot_messages_in_both_layouts(session):
    loaded, _ = session("snap_expiry")
    for line, codes, (seq, price, quantity) in ((0, X_CODES, (9, 777, 55)),
                                                (2, Y_CODES, (10, -321, 8))):
        found = [message for _, _, message in venue_messages(loaded, line)
                 if message.instrument == SPARE[line >> 1] and message.msg_type == codes["snapshot"]]
        assert [(message.seq, message.price, message.quantity) for message in found] == \
            [(seq, price, quantity)], f"line {line}"


def test_same_packet_snapshot_follows_the_update(session):
    loaded, _ = session("snap_same_packet")
    messages = venue_messages(loaded, 0)
    where = {(message.msg_type, message.seq): (packet, index) for packet, index, message in messages
             if message.instrument == SPARE[0]}
    packet, index = where[(X_CODES["modify"], 10)]
    assert where[(X_CODES["snapshot"], 10)] == (packet, index + 1)


def test_recovery_register_only_where_given(session):
    loaded, _ = session("snap_cycle")
    assert (formats.REG_SNAPSHOT_RECOVERY, 3) in loaded.config
    loaded, _ = session("smoke")
    assert all(address != formats.REG_SNAPSHOT_RECOVERY for address, _ in loaded.config)


def test_cycle_reaches_the_engine_and_is_discarded(session):
    loaded, prediction = session("snap_cycle")
    counters = prediction.counters
    for line in (0, 2):
        sent = sum(message.msg_type == (X_CODES, Y_CODES)[line >> 1]["snapshot"]
                   for _, _, message in venue_messages(loaded, line))
        # 100,000 a second over 500 us of traffic
        assert sent == 50
        assert counters[f"SNAPSHOT_MESSAGES_{line}"] == sent
        assert counters[f"SNAPSHOT_DISCARDS_{line}"] == sent
        assert counters[f"MESSAGES_IN_{line}"] == counters[f"MESSAGES_OUT_{line}"] + sent
    assert counters["RECOVERIES"] == 0


def test_cycle_snapshot_carries_the_latest_state(session):
    loaded, _ = session("snap_cycle")
    latest = {}
    for _, _, message in sorted(venue_messages(loaded, 0), key=lambda item: item[2].timestamp):
        if message.msg_type == X_CODES["snapshot"]:
            assert (message.seq, message.price, message.quantity) == \
                latest.get(message.instrument, (0, 0, 0))
        else:
            latest[message.instrument] = (message.seq, message.price, message.quantity)


def write_beside_a_snapshot(session):
    """A SNAPSHOT_RECOVERY write that the model delivers 3 us after venue X's first snapshot
    decision of snap_equal. A register write moves no traffic, so the decision stays put."""
    loaded, _ = session("snap_equal")
    model = reference.Model(loaded)
    model.run()
    decision = min(time_ns for time_ns in model.recovery_uses[0] if time_ns > 300_000)
    at_ns = decision + 3_000 - reference.SPI_WRITE_NS - reference.CONFIG_DELIVERY_NS
    return [{"at_us": at_ns / 1000, "register": "SNAPSHOT_RECOVERY", "value": 0}]


def test_recovery_write_guard_fires(session):
    loaded, _ = session("snap_equal")
    write = write_beside_a_snapshot(session)[0]
    loaded.events.append(session_io.Event(int(write["at_us"] * 1000), "write",
                                          (formats.REG_SNAPSHOT_RECOVERY, 0)))
    loaded.events.sort(key=lambda event: event.time_ns)
    violations = reference.simulate(loaded).violations
    assert violations and {violation.kind for violation in violations} == {"recovery write"}


def test_recovery_write_near_a_snapshot_is_moved(session):
    loaded, prediction = session("snap_equal", writes=write_beside_a_snapshot(session))
    assert not prediction.violations
    assert any("SNAPSHOT_RECOVERY write 0 moved" in move for move in loaded.meta["moves"])
