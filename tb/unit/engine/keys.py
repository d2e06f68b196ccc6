#!/usr/bin/env python3
"""Keys that share a home slot, found by inverting the key hash."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from gmd_model import formats  # noqa: E402
from gmd_model.generator import key_unhash  # noqa: E402

SLOT_COUNT = 1 << formats.SLOT_BITS

# Clusters in file order: home slot, key count, first quotient. The testbench
# indexes the file by these positions.
CLUSTERS = [
    (SLOT_COUNT - 12, 33, 1),   # probe limit, wrapping past slot 0 (0 to 32)
    (0x2_0000, 3, 100),         # displacements 0 to 2 (33 to 35)
    (0x3_0000, 32, 200),        # displacements 0 to 31 for the latency test (36 to 67)
    (0x4_0000, 4, 300),         # one home slot for re-probing keys (68 to 71)
    (0x4_0002, 4, 400),         # homes inside that cluster (72 to 75)
    (0x3_0001, 1, 250),         # displacement 31 behind the latency cluster (76)
] + [
    # one key at displacement 24 + i on each of eight homes (77 to 304)
    (0x5_0000 + 0x100 * i, 25 + i, 1000 + 40 * i) for i in range(8)
] + [
    (0x6_0000, 4, 2000),        # two owners and two keys of one home (305 to 308)
    (0x6_0010, 3, 2100),        # two owners and a key of one home (309 to 311)
    (0x6_0011, 1, 2200),        # a key at home in that home's second slot (312)
    (0x6_0020, 3, 2300),        # a lost home slot for snapshots (313 to 315)
    (0x6_0030, 2, 2400),        # a walk-open slot and a key at home there (316, 317)
] + [
    # one home slot shared by two new keys, a ring apart (318 to 337)
    (0x6_0100 + 0x10 * i, 2, 2500 + 10 * i) for i in range(10)
] + [
    # a holder and a new key of one home, and an owner of the next (338 to 373)
    cluster for i in range(12)
    for cluster in ((0x6_0400 + 0x10 * i, 2, 2800 + 10 * i), (0x6_0401 + 0x10 * i, 1, 2805 + 10 * i))
] + [
    # two new keys of one home slot (374 to 427)
    (0x6_1000 + 0x10 * i, 2, 3000 + 10 * i) for i in range(27)
] + [
    # a holder and a new key of one home, and a walked owner of the next (428 to 502)
    cluster for i in range(25)
    for cluster in ((0x6_2000 + 0x10 * i, 2, 3400 + 10 * i), (0x6_2001 + 0x10 * i, 1, 3405 + 10 * i))
]


def cluster(home, count, first_quotient):
    keys = []
    for quotient in range(first_quotient, first_quotient + count):
        value = (quotient << formats.SLOT_BITS) | home
        key = key_unhash(value)
        assert formats.key_hash(key) == value
        keys.append(key)
    return keys


def main():
    out = sys.argv[1]
    keys = []
    for home, count, first_quotient in CLUSTERS:
        keys += cluster(home, count, first_quotient)
    with open(out, "w") as handle:
        for key in keys:
            handle.write(f"{key:09x}\n")
    print(f"keys: wrote {len(keys)} colliding keys in {len(CLUSTERS)} clusters to {out}")


if __name__ == "__main__":
    main()
