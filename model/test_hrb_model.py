# Reference model tests

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hrb_model  # noqa: E402
import hrb_rate  # noqa: E402
from hrb_model import COUNT_MAX, Hrb, SwapEntry, hash_key  # noqa: E402


# Expected values worked out from the hash formula by hand. The hash is linear in
# XOR, so 0x0010e000 is the XOR of the single-bit cases 0x00100000 and 0x0000e000.
HASH_CASES = [
    # key, t, h, bank at 8, bank at 6, bucket
    (0x01_0000_0000, 0x01010101, 0x89898989, 4, 3, 9),
    (0xFF_0000_0000, 0xFFFFFFFF, 0xFFFFFFFF, 7, 5, 63),
    (0x01_0101_0101, 0x00000000, 0x00000000, 0, 0, 0),
    (0x00_0000_0020, 0x00000020, 0x10010020, 0, 0, 1),
    (0x00_0000_A000, 0x0000A000, 0x0500A050, 5, 3, 0),
    (0x00_0010_E000, 0x0010E000, 0x8710E870, 7, 5, 16),
]


@pytest.mark.parametrize("key, t, h, bank8, bank6, bucket", HASH_CASES)
def test_hash_by_hand(key, t, h, bank8, bank6, bucket):
    place = hash_key(key, 8)
    assert (place.t, place.h, place.bank, place.bucket) == (t, h, bank8, bucket)
    place = hash_key(key, 6)
    assert (place.t, place.h, place.bank, place.bucket) == (t, h, bank6, bucket)


# first h[15:0] of each bank, from ceil(b * 65536 / NUM_BANKS)
@pytest.mark.parametrize("num_banks, starts", [
    (8, [0, 8192, 16384, 24576, 32768, 40960, 49152, 57344]),
    (6, [0, 10923, 21846, 32768, 43691, 54614]),
])
def test_bank_ranges(num_banks, starts):
    first = {}
    for low in range(1 << 16):
        first.setdefault(hrb_model.bank_select(0xABCD0000 | low, num_banks), low)
    assert [first[bank] for bank in range(num_banks)] == starts


def keys_in_bucket(count, num_banks=8, bank=2, bucket=5):
    keys = []
    candidate = 0
    while len(keys) < count:
        candidate += 1
        place = hash_key(candidate, num_banks)
        if place.bank == bank and place.bucket == bucket:
            keys.append(candidate)
    return keys


def test_install_keeps_the_other_ways():
    model = Hrb()
    keys = keys_in_bucket(4)
    for way in (0, 1, 3):
        model.install(keys[way], slot=10 + way, way=way, row=f"row{way}")
    model.install(keys[2], slot=12, way=2, row="row2")

    for way, key in enumerate(keys):
        result = model.lookup(key)
        assert result.hit and result.way == way and result.row == f"row{way}"


def test_swap_sequence():
    model = Hrb()
    old_key, new_key, other_key = keys_in_bucket(3)
    model.install(old_key, slot=40, way=1, row="old")
    model.install(other_key, slot=41, way=0, row="other")
    for _ in range(5):
        model.lookup(old_key)
    assert model.banks[2].counts[40] == 5

    # INVALIDATE clears only its own way
    bank = model.banks[2]
    bank.invalidate(5, 1)
    assert not model.lookup(old_key).hit
    assert model.lookup(other_key).row == "other"
    assert model.maintenance_read(2, 0, 5, 1) == (40 << 40) | old_key

    # WRITE_ROW leaves the remap table alone
    bank.write_row(40, "new")
    assert not model.lookup(new_key).hit

    # VALIDATE maps the new key and zeroes the count
    bank.validate(5, 1, 40, new_key)
    assert model.maintenance_read(2, 1, 10) & 0xFFFF == 0
    first = model.lookup(new_key)
    assert first.hit and first.slot == 40 and first.row == "new"
    assert bank.counts[40] == 1
    assert model.maintenance_read(2, 0, 5, 1) == (1 << 48) | (40 << 40) | new_key
    assert not model.lookup(old_key).hit
    assert model.lookup(other_key).row == "other"


def test_count_word_layout():
    model = Hrb()
    bank = model.banks[0]
    bank.counts[4 * 7 + 0] = 0x0001
    bank.counts[4 * 7 + 3] = 0xBEEF
    assert model.maintenance_read(0, 1, 7) == 0xBEEF_0000_0000_0001


def test_swap_list_registers_and_skip():
    entry = SwapEntry(bank=5, bucket=9, way=2, slot=0x33, key=0x12_3456_789A)
    assert entry.registers() == (0x3456789A, 0x52093312)
    assert SwapEntry.from_registers(0x3456789A, 0x52093312) == entry

    model = Hrb(num_banks=6)
    key = keys_in_bucket(1, num_banks=6, bank=1, bucket=3)[0]
    entries = [SwapEntry(6, 0, 0, 0, 0x77), SwapEntry(1, 3, 0, 8, key)]
    assert model.run_swap_list(entries, lambda wanted: f"row of {wanted:x}") == 2
    assert model.lookup(key).row == f"row of {key:x}"
    assert not any(way.valid for bucket in model.banks[0].remap for way in bucket)


def test_hit_count_saturates():
    model = Hrb()
    key = keys_in_bucket(1)[0]
    model.install(key, slot=3, way=0, row="row")
    model.banks[2].counts[3] = COUNT_MAX - 1
    model.lookup(key)
    assert model.banks[2].counts[3] == COUNT_MAX
    model.lookup(key)
    assert model.banks[2].counts[3] == COUNT_MAX


def test_core_reset_sweeps_tables():
    model = Hrb()
    key = keys_in_bucket(1)[0]
    model.install(key, slot=3, way=0, row="row")
    model.lookup(key)
    model.sampler.enabled = True
    model.sampler.cycle([0x55, None])
    model.core_reset()

    assert not model.lookup(key).hit
    assert model.maintenance_read(2, 1, 0) == 0
    assert model.banks[2].rows[3] == "row"
    assert not model.sampler.enabled and model.sampler.interval == 16
    assert all(not entry.valid for entry in model.sampler.entries)


def test_config_register():
    assert Hrb().config_word() == 0x1020_0048


def sampler(interval):
    unit = hrb_model.MissSampler()
    unit.enabled = True
    unit.set_interval(interval)
    unit.clear()
    return unit


def test_sampler_interval():
    unit = sampler(4)
    sampled = [unit.cycle([0x100 + cycle, 0x200 + cycle]) for cycle in range(12)]
    assert sampled == [None, None, None, 0x103, None, None, None, 0x107, None, None, None, 0x10B]

    # idle cycles and port 1 alone
    unit = sampler(2)
    assert unit.cycle([None, None]) is None
    assert unit.cycle([None, 0x301]) is None
    assert unit.cycle([None, None]) is None
    assert unit.cycle([None, 0x302]) == 0x302

    # interval 0 acts as 1
    unit = sampler(0)
    assert [unit.cycle([0x10 + cycle, None]) for cycle in range(3)] == [0x10, 0x11, 0x12]


def test_sampler_replacement():
    unit = sampler(1)
    for index in range(16):
        unit.cycle([0x1000 + index, None])
    assert [entry.key for entry in unit.entries] == [0x1000 + index for index in range(16)]

    # a repeat counts, a new key replaces at the pointer
    unit.cycle([0x1005, None])
    assert unit.entries[5].count == 2
    unit.cycle([0x2000, None])
    unit.cycle([0x2001, None])
    assert unit.entries[0].key == 0x2000 and unit.entries[1].key == 0x2001
    assert unit.entries[0].count == 1 and unit.pointer == 2
    assert unit.sample_info(5) == (2 << 16) | (1 << 8)

    # a freed entry is taken before the pointer
    unit.entries[9].valid = False
    unit.cycle([0x3000, None])
    assert unit.entries[9].key == 0x3000 and unit.pointer == 2

    # saturation
    unit.entries[4].count = COUNT_MAX
    unit.cycle([0x1004, None])
    assert unit.entries[4].count == COUNT_MAX

    # clear
    unit.clear()
    assert all(not entry.valid for entry in unit.entries) and unit.pointer == 0


@pytest.mark.parametrize("depth", [1, 2, 3, 5])
def test_credit_loop(depth):
    result = hrb_rate.simulate(1, depth, 2000, seed=1, lanes=1, warmup=100)
    assert result["rate"] == pytest.approx(min(100.0, 100.0 * depth / hrb_rate.CREDIT_LOOP))


def test_swap_pace_in_one_bank():
    result = hrb_rate.simulate(8, 4, 6400, seed=1, swap={"hot_bank": 3}, warmup=0, batches=2)
    assert result["cycles_per_swap"] == pytest.approx(hrb_rate.SWAP_PACE, rel=0.01)
