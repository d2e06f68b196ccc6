# Reference model on hand-built sessions

import os

import pytest

from conftest import (KIND_RESET, LATE, MASK32, HandCase, case_names, home_of, read_counter_file,
                      read_record_file, record_dict, spec_hash, spec_key)
from gmd_model import reference

NAMES = case_names()
STATE_CYCLE_NS = 1000 / 90


@pytest.fixture(scope="module")
def predicted(tmp_path_factory):
    results = {}

    def run(name):
        if name not in results:
            case = HandCase(name)
            directory = case.write(str(tmp_path_factory.mktemp(name)))
            prediction = reference.predict(directory)
            results[name] = (case, directory, prediction)
        return results[name]
    return run


def shard_records(directory, shard):
    return read_record_file(os.path.join(directory, "expected", f"shard{shard}.records"))


def describe(fields):
    kind = {0: "update", 1: "gap", 2: "reset"}.get(fields["kind"], fields["kind"])
    return (f"{kind} line {fields['line']} inst {fields['instrument']} seq {fields['seq']} "
            f"flags {fields['flags']:#04x} price {fields['price']} qty {fields['quantity']} "
            f"ts {fields['timestamp']} packet {fields['packet_seq']}/{fields['msg_index']}")


@pytest.mark.parametrize("name", NAMES)
def test_outputs(name, predicted):
    case, directory, _ = predicted(name)
    for shard, wanted in enumerate(case.expected_outputs()):
        got = [record_dict(record) for record in shard_records(directory, shard)]
        for fields in got:
            fields["hold"] = 0
        want = [fields for fields, _ in wanted]
        for fields in want:
            fields["hold"] = 0
        print(f"{name}: shard {shard}: {len(got)} records, {len(want)} expected")
        assert [describe(item) for item in got] == [describe(item) for item in want], \
            f"shard {shard} records differ"
        assert got == want, f"shard {shard} records differ in a field"


@pytest.mark.parametrize("name", NAMES)
def test_counters(name, predicted):
    case, directory, _ = predicted(name)
    got = read_counter_file(os.path.join(directory, "expected", "counters.txt"))
    want = case.expected_counters()
    missing = sorted(set(want) - set(got))
    assert not missing, f"counters not predicted: {missing}"
    wrong = {key: (got[key], value) for key, value in want.items() if got[key] != value}
    assert not wrong, f"counter (model, expected): {wrong}"


@pytest.mark.parametrize("name", NAMES)
def test_guards_kept(name, predicted):
    _, _, prediction = predicted(name)
    assert [violation.text() for violation in prediction.violations] == []


@pytest.mark.parametrize("name", NAMES)
def test_accounting_identity(name, predicted):
    _, directory, _ = predicted(name)
    counters = read_counter_file(os.path.join(directory, "expected", "counters.txt"))
    assert counters["POOL_IN_USE"] == 0
    for line in range(4):
        out = sum(counters[f"{counter}_{line}"] for counter in
                  ("MESSAGES_OUT", "DUPLICATES", "REFUSALS", "GAP_DISCARDS"))
        assert counters[f"MESSAGES_IN_{line}"] == out & MASK32, f"line {line}"


@pytest.mark.parametrize("name", NAMES)
def test_one_reset_notice_first(name, predicted):
    _, directory, _ = predicted(name)
    for shard in range(4):
        kinds = [record_dict(record)["kind"] for record in shard_records(directory, shard)]
        assert kinds[:1] == [KIND_RESET] and kinds.count(KIND_RESET) == 1, f"shard {shard}"


@pytest.mark.parametrize("name", NAMES)
def test_no_late_flag_leaves(name, predicted):
    _, directory, _ = predicted(name)
    for shard in range(4):
        for record in shard_records(directory, shard):
            assert not record_dict(record)["flags"] & LATE


@pytest.mark.parametrize("name", ["quiet_venue", "heartbeat", "timeout_floor"])
def test_hold_counts_from_head(name, predicted):
    case, directory, _ = predicted(name)
    for shard, wanted in enumerate(case.expected_outputs()):
        got = [record_dict(record) for record in shard_records(directory, shard)]
        assert len(got) == len(wanted)
        for fields, (want, hold_us) in zip(got, wanted):
            if hold_us is None:
                continue
            print(f"{describe(fields)}: hold {fields['hold']} cycles, expected {hold_us} us")
            assert abs(fields["hold"] * STATE_CYCLE_NS - hold_us * 1000) <= 1000


def test_refusal_keys_share_home():
    case = HandCase("refusal")
    keys = [message["instrument"] for packet in case.spec["packets"][:3]
            for message in packet["messages"]]
    assert len(keys) == 33 and len(set(keys)) == 33
    assert {home_of(0, key) for key in keys} == {case.spec["home_slot"]}
    quotients = {spec_hash(spec_key(0, key)) >> 19 for key in keys}
    assert len(quotients) == 33


# pool and timer-queue limits, sessions too long to write out by hand

def series_spec(description, messages, registers, duration_us):
    """Messages 0.4 us apart on line 0, 40 to a packet."""
    packets = []
    for start in range(0, len(messages), 40):
        chunk = messages[start:start + 40]
        for offset, message in enumerate(chunk):
            message.update(ts_us=100 + 0.4 * (start + offset), extra=4,
                           price=message["seq"], quantity=1)
        packets.append({"seq": start // 40 + 1, "lines": {"0": chunk[-1]["ts_us"] + 5},
                        "messages": chunk})
    return {"description": description, "registers": dict(registers, WATERMARK_TIMEOUT_US=400),
            "duration_us": duration_us, "packets": packets}


def check_case(case, folder):
    directory = case.write(str(folder))
    prediction = reference.predict(directory)
    assert [violation.text() for violation in prediction.violations] == []
    for shard, wanted in enumerate(case.expected_records()):
        got = [record[:34] for record in shard_records(directory, shard)]
        want = [record[:34] for record in wanted]
        print(f"{case.name}: shard {shard}: {len(got)} records, {len(want)} expected")
        assert [describe(record_dict(item + bytes(2))) for item in got] == \
            [describe(record_dict(item + bytes(2))) for item in want], f"shard {shard}"
        assert got == want, f"shard {shard} records differ in a field"
    got = read_counter_file(os.path.join(directory, "expected", "counters.txt"))
    wrong = {key: (got.get(key), value) for key, value in case.expected_counters().items()
             if got.get(key) != value}
    assert not wrong, f"counter (model, expected): {wrong}"


def test_pool_full(tmp_path):
    instruments = [2001 + index for index in range(11)]
    messages = []
    for instrument in instruments:
        messages.append({"name": f"{instrument}/1", "instrument": instrument, "seq": 1})
        messages += [{"name": f"{instrument}/{seq}", "instrument": instrument, "seq": seq}
                     for seq in range(3, 202)]
    spec = series_spec("Eleven instruments each lose sequence 2 and queue 199 updates, so the "
                       "pool of 2,048 fills during the last one.", messages, {}, 2500)

    # Derive the outcome: 1,990 words for ten lists, 58 for the last, 141 refused.
    outputs = [{"msg": f"{instrument}/1", "line": 0, "flags": "F"} for instrument in instruments]
    for index, instrument in enumerate(instruments):
        last = 201 if index < 10 else 60
        outputs.append({"gap": [2, 1, "timer"], "cause": f"{instrument}/3", "line": 0})
        outputs += [{"msg": f"{instrument}/{seq}", "line": 0, "flags": "D"}
                    for seq in range(3, last + 1)]
    spec["expect"] = {"outputs": outputs, "counters": {
        "MESSAGES_IN_0": 2200, "MESSAGES_OUT_0": 2059, "GAP_DISCARDS_0": 141, "POOL_FULL": 141,
        "TIMER_EXPIRIES": 11}}
    check_case(HandCase("pool_full", spec), tmp_path)


def test_timer_queue_full(tmp_path):
    instruments = [3001 + index for index in range(1025)]
    messages = [{"name": f"{instrument}/1", "instrument": instrument, "seq": 1}
                for instrument in instruments]
    messages += [{"name": f"{instrument}/3", "instrument": instrument, "seq": 3}
                 for instrument in instruments]
    spec = series_spec("1,025 instruments each lose sequence 2, so the 1,025th gap finds the "
                       "timer queue full.", messages, {"GAP_TIMEOUT_US": 5000}, 7000)

    # Derive the outcome: the last gap is declared at once with reason 5, then 1,024 expiries.
    outputs = [{"msg": f"{instrument}/1", "line": 0, "flags": "F"} for instrument in instruments]
    last = instruments[-1]
    outputs += [{"gap": [2, 1, "timer_full"], "cause": f"{last}/3", "line": 0},
                {"msg": f"{last}/3", "line": 0, "flags": "D"}]
    for instrument in instruments[:-1]:
        outputs += [{"gap": [2, 1, "timer"], "cause": f"{instrument}/3", "line": 0},
                    {"msg": f"{instrument}/3", "line": 0, "flags": "D"}]
    spec["expect"] = {"outputs": outputs, "counters": {
        "MESSAGES_IN_0": 2050, "MESSAGES_OUT_0": 2050, "TIMER_EXPIRIES": 1024}}
    check_case(HandCase("timer_queue_full", spec), tmp_path)
