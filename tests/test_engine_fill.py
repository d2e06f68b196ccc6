# Table fill check of the engine testbench

import os
import subprocess
import sys

from conftest import MODEL_PATH, ROOT

FILL = os.path.join(ROOT, "tb", "unit", "engine", "fill.py")
sys.path.insert(0, os.path.dirname(FILL))

import fill  # noqa: E402


def write_dump(prefix, placed, refused=0):
    """Slots and counters as the testbench writes them, data above eight check bits."""
    with open(prefix + ".slots", "w") as handle:
        for key, (slot, displacement) in sorted(placed.items(), key=lambda item: item[1]):
            quotient = fill.formats.quotient(key)
            data = (1 << 63) | (quotient << 49) | (displacement << 44)
            handle.write(f"{slot} {data << 8:018x}\n")
    with open(prefix + ".counters", "w") as handle:
        handle.write(f"REFUSALS_0 {refused}\nREFUSALS_1 0\nREFUSALS_2 0\nREFUSALS_3 0\n")


def run_check(keys_path, prefix):
    environment = dict(os.environ, PYTHONPATH=MODEL_PATH)
    return subprocess.run([sys.executable, FILL, "check", keys_path, prefix], env=environment,
                          capture_output=True, text=True)


def setup(tmp_path, count=4000):
    keys = fill.fill_keys(count, "consecutive", 3)
    keys_path = str(tmp_path / "fill.keys")
    with open(keys_path, "w") as handle:
        handle.write("".join(f"{key:09x}\n" for key in keys))
    placed, refused = fill.place(keys)
    return keys_path, placed, refused


def test_matching_fill_passes(tmp_path):
    keys_path, placed, refused = setup(tmp_path)
    assert not refused
    prefix = str(tmp_path / "rtl")
    write_dump(prefix, placed)
    result = run_check(keys_path, prefix)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"


def test_moved_key_and_refusal_count_fail(tmp_path):
    keys_path, placed, _ = setup(tmp_path)
    displaced = next(key for key, (_, displacement) in placed.items() if displacement > 0)
    slot, displacement = placed[displaced]
    placed[displaced] = ((slot + 100) & fill.SLOT_MASK, displacement)
    prefix = str(tmp_path / "rtl")
    write_dump(prefix, placed, refused=1)
    result = run_check(keys_path, prefix)
    assert result.returncode == 1, result.stdout
    assert "refused 1 keys" in result.stdout


def test_missing_counters_cannot_pass(tmp_path):
    keys_path, placed, _ = setup(tmp_path)
    prefix = str(tmp_path / "rtl")
    write_dump(prefix, placed)
    os.remove(prefix + ".counters")
    result = run_check(keys_path, prefix)
    assert result.returncode == 2


def test_colliding_keys_share_their_home(tmp_path):
    out = str(tmp_path / "keys.hex")
    subprocess.run([sys.executable, os.path.join(os.path.dirname(FILL), "keys.py"), out],
                   check=True, capture_output=True)
    with open(out) as handle:
        keys = [int(text, 16) for text in handle.read().split()]
    assert len(keys) == 503
    homes = [fill.formats.home_slot(key) for key in keys]
    assert len(set(homes[:33])) == 1 and len(set(homes[36:68])) == 1
    assert homes[72] == homes[68] + 2 and homes[76] == homes[36] + 1
    first = 77
    for i in range(8):
        assert len(set(homes[first:first + 25 + i])) == 1
        first += 25 + i
    assert len(set(homes[77:305])) == 8 and first == 305
    assert len(set(homes[305:309])) == 1 and len(set(homes[309:312])) == 1
    assert homes[312] == homes[309] + 1 and len(set(homes[313:316])) == 1
    assert len(set(homes[316:318])) == 1
    for first in range(318, 338, 2):
        assert homes[first] == homes[first + 1]
    assert len(set(homes[318:338:2])) == 10
    for first in list(range(338, 374, 3)) + list(range(428, 503, 3)):
        assert homes[first] == homes[first + 1] and homes[first + 2] == homes[first] + 1
    for first in range(374, 428, 2):
        assert homes[first] == homes[first + 1]
    assert len(set(homes[338:503])) == 12 * 2 + 27 + 25 * 2
