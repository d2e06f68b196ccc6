#!/usr/bin/env python3
"""Keys that share a home slot, found by inverting the key hash."""

import sys

MASK = (1 << 33) - 1
SLOT_BITS = 19


def key_hash(key):
    x = key ^ 0x09E3779B9
    x ^= x >> 17
    x = (x + (x << 5)) & MASK
    x ^= x >> 11
    x = (x + (x << 9)) & MASK
    x ^= x >> 15
    x = (x + (x << 3)) & MASK
    x ^= x >> 13
    return x


def undo_shift(y, shift):
    x = y
    for _ in range(33 // shift + 1):
        x = y ^ (x >> shift)
    return x


def unhash(h):
    x = undo_shift(h, 13)
    x = (x * pow(9, -1, 1 << 33)) & MASK
    x = undo_shift(x, 15)
    x = (x * pow(513, -1, 1 << 33)) & MASK
    x = undo_shift(x, 11)
    x = (x * pow(33, -1, 1 << 33)) & MASK
    x = undo_shift(x, 17)
    return x ^ 0x09E3779B9


def cluster(home, count, first_quotient):
    keys = []
    for quotient in range(first_quotient, first_quotient + count):
        key = unhash((quotient << SLOT_BITS) | home)
        assert key_hash(key) == (quotient << SLOT_BITS) | home
        keys.append(key)
    return keys


def main():
    out = sys.argv[1]
    # 33 keys on a home slot near the top, so probing wraps past slot 0
    probe_limit = cluster((1 << SLOT_BITS) - 12, 33, 1)
    # three keys on one home slot, displacements 0 to 2
    short = cluster(0x2_0000, 3, 100)
    keys = probe_limit + short
    with open(out, "w") as handle:
        for key in keys:
            handle.write(f"{key:09x}\n")
    print(f"keys: wrote {len(keys)} colliding keys to {out}")


if __name__ == "__main__":
    main()
