# Preloaded table against the RTL's hash and SECDED code

import importlib.util
import os
import random
import shutil
import subprocess

import pytest

from conftest import BUILD, MASK33, MASK64, ROOT
from gmd_model import formats, generator, reference

KEYS = 4000
WORDS = 4000

BENCH = """\
module tb_preload_codes;
  import gmd_pkg::*;
  logic [32:0] keys [%(keys)d];
  logic [63:0] words [%(words)d];
  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] unused_data;
  logic        unused_corrected, unused_uncorrectable;
  integer      out;

  gmd_secded #(.DATA_BITS(64)) code (
    .encode_data(data), .encode_check(check),
    .decode_data('0), .decode_check('0), .decoded_data(unused_data),
    .corrected(unused_corrected), .uncorrectable(unused_uncorrectable)
  );

  initial begin
    $readmemh("%(folder)s/keys.hex", keys);
    $readmemh("%(folder)s/words.hex", words);
    out = $fopen("%(folder)s/rtl.txt", "w");
    foreach (keys[i])
      $fwrite(out, "h %%09x %%09x\\n", keys[i], key_hash(keys[i]));
    foreach (words[i]) begin
      data = words[i];
      #1;
      $fwrite(out, "c %%016x %%02x\\n", words[i], check);
    end
    $fclose(out);
    $finish;
  end
endmodule
"""


def engine_keys_module():
    path = os.path.join(ROOT, "tb", "unit", "engine", "keys.py")
    spec = importlib.util.spec_from_file_location("engine_keys", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def rtl_codes():
    """Key hashes and check bits from gmd_pkg::key_hash and gmd_secded, through Verilator."""
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed, so the RTL functions cannot be run")
    folder = os.path.join(BUILD, "preload_rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rng = random.Random(7)
    keys = [0, 1, MASK33, 1 << 32, 0x0_9E37_79B9] + [rng.getrandbits(33) for _ in range(KEYS - 5)]
    words = [0, MASK64, 1, 1 << 63] + [rng.getrandbits(64) for _ in range(WORDS - 4)]
    with open(os.path.join(folder, "keys.hex"), "w") as handle:
        handle.writelines(f"{key:09x}\n" for key in keys)
    with open(os.path.join(folder, "words.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in words)
    bench = os.path.join(folder, "tb_preload_codes.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH % {"keys": KEYS, "words": WORDS, "folder": folder})
    print("preload: building the code testbench with Verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_preload_codes", "-Mdir", os.path.join(folder, "obj"), "-j", "3",
               os.path.join(ROOT, "rtl", "gmd_pkg.sv"), os.path.join(ROOT, "rtl", "pool", "gmd_secded.sv"),
               bench]
    built = subprocess.run(command, capture_output=True, text=True)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    ran = subprocess.run([os.path.join(folder, "obj", "Vtb_preload_codes")], capture_output=True, text=True,
                         cwd=folder, timeout=300)
    assert ran.returncode == 0, ran.stdout[-2000:] + ran.stderr[-2000:]
    hashes, checks = {}, {}
    with open(os.path.join(folder, "rtl.txt")) as handle:
        for text in handle:
            kind, value, result = text.split()
            (hashes if kind == "h" else checks)[int(value, 16)] = int(result, 16)
    assert len(hashes) == len(set(keys)) and len(checks) == len(set(words))
    print(f"preload: {len(hashes)} key hashes and {len(checks)} check bytes from the RTL", flush=True)
    return hashes, checks


def mismatches(function, expected):
    return [value for value, result in expected.items() if function(value) != result]


def test_key_hash_agrees_with_rtl(rtl_codes):
    hashes, _ = rtl_codes
    keys_py = engine_keys_module()
    assert mismatches(formats.key_hash, hashes) == []
    # The engine testbench's key helper keeps its own hash or takes the model's
    engine_hash = getattr(keys_py, "key_hash", None) or keys_py.formats.key_hash
    assert mismatches(engine_hash, hashes) == []
    assert all(generator.key_unhash(result) == key for key, result in hashes.items())


def test_secded_check_agrees_with_rtl(rtl_codes):
    _, checks = rtl_codes
    assert mismatches(generator.secded_check, checks) == []


def test_planted_faults_are_caught(rtl_codes):
    hashes, checks = rtl_codes

    # A hash with one shift changed, and check bits from a mask with one data bit moved
    def bad_hash(key):
        x = formats.key_hash(key)
        return x ^ (x >> 13 & 1)

    masks = list(generator.SECDED_MASKS)
    masks[3] ^= 1 << 20

    def bad_check(data):
        hamming = sum((((data & mask).bit_count()) & 1) << check for check, mask in enumerate(masks))
        return hamming | ((data.bit_count() + hamming.bit_count()) & 1) << 7

    assert mismatches(bad_hash, hashes)
    assert mismatches(bad_check, checks)


def test_preload_file_round_trip(tmp_path):
    keys = [formats.key_of(venue, 100_000 * (venue + 1) + 17 * index + 3)
            for venue in range(2) for index in range(50)]
    words = {}
    for number, key in enumerate(keys):
        slot = (formats.home_slot(key) + number % 3) & ((1 << formats.SLOT_BITS) - 1)
        beats = generator.slot_words(key, number % 3, formats.shard_index(key) & 3, 1000 + number)
        words[2 * slot], words[2 * slot + 1] = beats
    path = tmp_path / "sram.preload"
    generator.write_preload(str(path), words)
    table = reference.preload_table(reference.read_preload(str(path)))
    assert sorted(key for _, key, _, _ in table) == sorted(keys)
    for slot, key, expected, shard in table:
        assert shard == formats.shard_index(key) & 3
        assert expected == 1000 + keys.index(key)

    # A word with a flipped check bit is refused
    address = min(words)
    words[address] ^= 1
    generator.write_preload(str(path), words)
    with pytest.raises(ValueError, match="bad check bits"):
        reference.preload_table(reference.read_preload(str(path)))
