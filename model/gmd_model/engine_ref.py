# Engine-level reference

import sys

from . import formats, reference, session
from .formats import LINES, SHARDS, MASK32

COUNTERS = ([f"{name}_{line}" for name in ("MESSAGES_OUT", "DUPLICATES", "REFUSALS",
                                           "GAP_DISCARDS") for line in range(LINES)]
            + ["TIMER_EXPIRIES", "LIST_CAPS", "POOL_FULL", "SHARD_MOVES", "POOL_IN_USE",
               "STATE_LOSSES"])
# Judged once an operation file uses snapshot recovery, so that older files still compare
SNAPSHOT_COUNTERS = ([f"SNAPSHOT_DISCARDS_{line}" for line in range(LINES)]
                     + ["RECOVERIES", "POOL_SWEPT"])


class EngineReference:
    """The model's engine rules, fed one operation at a time in acceptance order."""

    def __init__(self):
        meta = {"name": "engine", "duration_ns": 0}
        self.model = reference.Model(session.Session(meta=meta))
        self.op_times = {}
        self.errors = []
        self.snapshots_used = False

    @property
    def counters(self):
        values = dict(self.model.counters)
        values["POOL_IN_USE"] = self.model.pool_used
        names = COUNTERS + (SNAPSHOT_COUNTERS if self.snapshots_used else [])
        return {name: values[name] & MASK32 for name in names}

    def outputs(self, shard):
        return [output.record for output in self.model.prediction.shards[shard]]

    def causes(self, shard):
        """Time of the operation that sends each output."""
        return [self.op_times[output.op] for output in self.model.prediction.shards[shard]]

    def record(self, time_ns, record):
        if record.kind == formats.KIND_SNAPSHOT:
            self.snapshots_used = True
        self.model.engine_message(time_ns, record, None)
        self.op_times[self.model.ops] = time_ns

    def expiry(self, time_ns, slot):
        if not self.model.timers:
            self.errors.append(f"expiry of slot {slot} at {time_ns:.0f} ns with no timer pushed")
            return
        timer_slot = self.model.timers[0][3]
        if timer_slot != slot:
            self.errors.append(f"expiry of slot {slot} at {time_ns:.0f} ns, model's next "
                               f"timer is slot {timer_slot}")
        # A stale entry is dropped without an operation number of its own
        before = self.model.ops
        self.model.expire(time_ns)
        if self.model.ops != before:
            self.op_times[self.model.ops] = time_ns

    def shard_write(self, index, data):
        self.model.config.shard_table[index] = data & 3

    def list_cap(self, value):
        self.model.config.registers[formats.REG_LIST_CAP] = value

    def recovery(self, value):
        self.snapshots_used = True
        self.model.config.registers[formats.REG_SNAPSHOT_RECOVERY] = value & 3


def replay(path):
    """Feed an operation file of the engine testbench: CYCLE KIND ARGUMENTS a line."""
    engine = EngineReference()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if not parts:
                continue
            try:
                time_ns = int(parts[0]) * formats.STATE_CYCLE_NS
                kind = parts[1]
                if kind == "record":
                    engine.record(time_ns, formats.record_from_hex(parts[2]))
                elif kind == "expiry":
                    engine.expiry(time_ns, int(parts[2]))
                elif kind == "shard":
                    engine.shard_write(int(parts[2]), int(parts[3]))
                elif kind == "list_cap":
                    engine.list_cap(int(parts[2]))
                elif kind == "recovery":
                    engine.recovery(int(parts[2]))
                else:
                    raise ValueError(f"unknown operation {kind!r}")
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: {error}") from None
    return engine


def read_released(path):
    """Released records by shard, each as (time in ns, record)."""
    shards = [[] for _ in range(SHARDS)]
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if not parts:
                continue
            if len(parts) != 3:
                raise ValueError(f"{path}:{number}: expected CYCLE SHARD RECORD")
            shards[int(parts[1])].append((int(parts[0]) * formats.STATE_CYCLE_NS,
                                          formats.record_from_hex(parts[2])))
    return shards


def read_counters(path):
    values = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if parts:
                if len(parts) != 2:
                    raise ValueError(f"{path}:{number}: expected NAME VALUE")
                values[parts[0]] = int(parts[1], 0)
    return values


def compare(prefix, log=print):
    """Differences between the testbench files PREFIX.ops, .out, .counters and the model."""
    engine = replay(prefix + ".ops")
    released = read_released(prefix + ".out")
    counters = read_counters(prefix + ".counters")
    differences = list(engine.errors)
    for shard in range(SHARDS):
        want = engine.outputs(shard)
        got = released[shard]
        log(f"engine_ref: shard {shard}: {len(got)} records released, {len(want)} predicted")
        for index, ((time_ns, a), b, cause_ns) in enumerate(zip(got, want, engine.causes(shard))):
            if a != b:
                differences.append(f"shard {shard} record {index}: got {a.describe()}, "
                                   f"want {b.describe()}")
                break
            if time_ns < cause_ns:
                differences.append(f"shard {shard} record {index} left at {time_ns:.0f} ns, "
                                   f"before the operation at {cause_ns:.0f} ns that sends it: "
                                   f"{a.describe()}")
                break
        if len(got) != len(want):
            differences.append(f"shard {shard}: {len(got)} records, want {len(want)}")
    for name, value in engine.counters.items():
        if name not in counters:
            differences.append(f"counter {name} missing from the testbench")
        elif counters[name] != value:
            differences.append(f"counter {name} {counters[name]}, want {value}")
    return differences


def main(arguments):
    if len(arguments) != 2 or arguments[0] != "compare":
        print("usage: python -m gmd_model.engine_ref compare PREFIX")
        return 2
    try:
        differences = compare(arguments[1])
    except (OSError, ValueError) as error:
        print(f"engine_ref: cannot compare: {error}")
        print("FAIL")
        return 2
    for text in differences[:20]:
        print(f"engine_ref: {text}")
    print(f"engine_ref: {len(differences)} differences")
    print("PASS" if not differences else "FAIL")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
