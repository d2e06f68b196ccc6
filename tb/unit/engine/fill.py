#!/usr/bin/env python3
"""Table fills through the key hash, and their check against the RTL's slots."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from gmd_model import formats  # noqa: E402
from gmd_model.engine_ref import read_counters  # noqa: E402
from gmd_model.generator import key_unhash  # noqa: E402

SLOT_COUNT = 1 << formats.SLOT_BITS
SLOT_MASK = SLOT_COUNT - 1


def fill_keys(count, kind, seed):
    """Half the keys on each venue, random or consecutive instrument IDs."""
    rng = random.Random(seed)
    half = count // 2
    if kind == "random":
        keys = [formats.key_of(venue, instrument)
                for venue in (0, 1) for instrument in rng.sample(range(1 << 32), half)]
        rng.shuffle(keys)
        return keys
    base = rng.randrange(1 << 31)
    return [formats.key_of(venue, base + index) for index in range(half) for venue in (0, 1)]


def place(keys):
    """Linear probing in the given order: slot of each key, and the refused keys."""
    owner = {}
    placed = {}
    refused = []
    for key in keys:
        home = formats.home_slot(key)
        for displacement in range(formats.PROBE_LIMIT):
            slot = (home + displacement) & SLOT_MASK
            if slot not in owner:
                owner[slot] = key
                placed[key] = (slot, displacement)
                break
        else:
            refused.append(key)
    return placed, refused


def summary(placed, refused):
    displacements = [displacement for _, displacement in placed.values()]
    stored = len(displacements)

    # Share of stored keys that need more than n probes
    def beyond(probes):
        return sum(d + 1 > probes for d in displacements) / stored

    return {
        "stored": stored,
        "refused": len(refused),
        "largest": max(displacements),
        "mean probes": 1 + sum(displacements) / stored,
        "over 4": beyond(4),
        "over 8": beyond(8),
        "over 16": beyond(16),
    }


def read_keys(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def decode_slots(path):
    """Occupied slots from the testbench's dump of beat 0 (data in bits 71:8)."""
    found = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            parts = text.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: expected SLOT BEAT")
            slot, beat = int(parts[0]), int(parts[1], 16)
            data = beat >> 8
            if not data >> 63:
                raise ValueError(f"{path}:{number}: slot {slot} is not occupied")
            quotient = (data >> 49) & 0x3FFF
            displacement = (data >> 44) & 0x1F
            home = (slot - displacement) & SLOT_MASK
            key = key_unhash((quotient << formats.SLOT_BITS) | home)
            found[key] = (slot, displacement)
    return found


def command_keys(arguments):
    keys = fill_keys(arguments.count, arguments.kind, arguments.seed)
    with open(arguments.out, "w") as handle:
        for key in keys:
            handle.write(f"{key:09x}\n")
    print(f"fill: wrote {len(keys)} {arguments.kind} keys, seed {arguments.seed}, to {arguments.out}")
    return 0


def command_check(arguments):
    try:
        keys = read_keys(arguments.keys)
        found = decode_slots(arguments.prefix + ".slots")
        counters = read_counters(arguments.prefix + ".counters")
        refusals = sum(counters[f"REFUSALS_{line}"] for line in range(formats.LINES))
    except (OSError, ValueError, KeyError) as error:
        print(f"fill: cannot check: {error}")
        print("FAIL")
        return 2
    placed, refused = place(keys)
    model = summary(placed, refused)
    print(f"fill: model placed {model['stored']} of {len(keys)} keys, {model['refused']} refused, "
          f"largest displacement {model['largest']}, {model['mean probes']:.3f} probes a key")
    differences = []
    if refusals != len(refused):
        differences.append(f"RTL refused {refusals} keys, model {len(refused)}")
    for key, where in placed.items():
        if found.get(key) != where:
            differences.append(f"key {key:09x}: RTL slot {found.get(key)}, model {where}")
    for key in set(found) - set(placed):
        differences.append(f"key {key:09x}: RTL slot {found[key]} for a key the model did not place")
    if found:
        largest = max(displacement for _, displacement in found.values())
        print(f"fill: RTL stored {len(found)} keys, {refusals} refused, "
              f"largest displacement {largest}")
    for text in differences[:20]:
        print(f"fill: {text}")
    print(f"fill: {len(differences)} differences")
    print("PASS" if not differences else "FAIL")
    return 1 if differences else 0


def command_survey(arguments):
    print(f"{'kind':12} {'seed':>4} {'refused':>7} {'largest':>7} {'probes':>7} "
          f"{'over 4':>7} {'over 8':>7} {'over 16':>8}")
    for kind in ("random", "consecutive"):
        for seed in range(1, arguments.fills + 1):
            placed, refused = place(fill_keys(arguments.count, kind, seed))
            row = summary(placed, refused)
            print(f"{kind:12} {seed:4} {row['refused']:7} {row['largest']:7} "
                  f"{row['mean probes']:7.3f} {row['over 4']:7.3%} {row['over 8']:7.3%} "
                  f"{row['over 16']:8.4%}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    keys = commands.add_parser("keys", help="write the keys of one fill")
    keys.add_argument("out")
    keys.add_argument("--count", type=int, default=200_000)
    keys.add_argument("--kind", choices=("random", "consecutive"), default="random")
    keys.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check", help="compare the testbench's PREFIX.slots and "
                                "PREFIX.counters with the model's fill")
    check.add_argument("keys")
    check.add_argument("prefix")
    survey = commands.add_parser("survey", help="fills of each kind through the hash alone")
    survey.add_argument("--count", type=int, default=200_000)
    survey.add_argument("--fills", type=int, default=4)
    arguments = parser.parse_args()
    return {"keys": command_keys, "check": command_check, "survey": command_survey}[
        arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
