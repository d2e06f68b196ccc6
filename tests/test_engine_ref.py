# Engine-level reference and its comparison with the engine testbench's files

import pytest

from gmd_model import engine_ref, formats
from gmd_model.formats import FLAG_DEFERRED, FLAG_FIRST, Record

INSTRUMENT = 4242
KEY = formats.key_of(0, INSTRUMENT)
SLOT = formats.home_slot(KEY)
SHARD = formats.shard_index(KEY) & 3


def update(seq, line=0):
    return Record(line=line, timestamp=1_000 + seq, instrument=INSTRUMENT, seq=seq,
                  price=seq * 3, quantity=7, packet_seq=seq, hold=5)


def write_files(prefix, operations, released, counters):
    with open(prefix + ".ops", "w") as handle:
        for cycle, text in operations:
            handle.write(f"{cycle} {text}\n")
    with open(prefix + ".out", "w") as handle:
        for cycle, shard, record in released:
            handle.write(f"{cycle} {shard} {record.hex()}\n")
    with open(prefix + ".counters", "w") as handle:
        for name, value in counters.items():
            handle.write(f"{name} {value}\n")


def gap_and_fill():
    """Insert 1, then 3 ahead of E = 2, then the fill 2: what the rules send."""
    operations = [(10, "list_cap 200"), (20, f"record {update(1).hex()}"),
                  (40, f"record {update(3).hex()}"), (60, f"record {update(2).hex()}")]
    released = [(120, SHARD, Record(**{**update(1).__dict__, "flags": FLAG_FIRST})),
                (160, SHARD, update(2)),
                (161, SHARD, Record(**{**update(3).__dict__, "flags": FLAG_DEFERRED}))]
    counters = {name: 0 for name in engine_ref.COUNTERS}
    counters["MESSAGES_OUT_0"] = 3
    return operations, released, counters


def test_rules_through_the_adapter(tmp_path):
    operations, released, counters = gap_and_fill()
    prefix = str(tmp_path / "case")
    write_files(prefix, operations, released, counters)
    assert engine_ref.compare(prefix, log=lambda text: None) == []


@pytest.mark.parametrize("fault", ["flip", "early", "counter", "missing"])
def test_compare_catches_a_fault(tmp_path, fault):
    operations, released, counters = gap_and_fill()
    if fault == "flip":
        cycle, shard, record = released[1]
        released[1] = (cycle, shard, Record(**{**record.__dict__, "price": record.price ^ 1}))
    elif fault == "early":
        cycle, shard, record = released[1]
        released[1] = (50, shard, record)
    elif fault == "counter":
        counters["DUPLICATES_0"] = 1
    else:
        del counters["POOL_IN_USE"]
    prefix = str(tmp_path / "case")
    write_files(prefix, operations, released, counters)
    differences = engine_ref.compare(prefix, log=lambda text: None)
    assert differences, fault


def test_stale_timer_entry_after_8192_updates():
    """E moves by 8,192 while an entry is queued: the entry is stale, the next one is live."""
    engine = engine_ref.EngineReference()
    engine.record(0, update(1))
    engine.record(10, update(3))
    engine.record(20, update(2))
    for seq in range(4, 4 + 8192 - 2):
        engine.record(30, update(seq))
    expected = 2 + 8192
    assert engine.model.instruments[KEY].expected == expected
    engine.record(40, update(expected + 1))
    assert len(engine.model.timers) == 2

    engine.expiry(1_000, SLOT)
    assert engine.counters["TIMER_EXPIRIES"] == 0
    engine.expiry(2_000, SLOT)
    assert engine.counters["TIMER_EXPIRIES"] == 1
    notice = engine.outputs(SHARD)[-2]
    assert (notice.kind, notice.seq, notice.price) == (formats.KIND_GAP, expected, 1)
    assert engine.errors == []


def test_expiry_of_the_wrong_slot_is_reported():
    engine = engine_ref.EngineReference()
    engine.record(0, update(1))
    engine.record(10, update(3))
    engine.expiry(1_000, SLOT ^ 1)
    assert engine.errors


def test_unreadable_file_is_an_error(tmp_path):
    prefix = str(tmp_path / "case")
    with open(prefix + ".ops", "w") as handle:
        handle.write("12 record zz\n")
    with pytest.raises(ValueError):
        engine_ref.compare(prefix, log=lambda text: None)
