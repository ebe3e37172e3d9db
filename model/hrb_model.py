#!/usr/bin/env python3
# Ortalis-HRB reference model

import argparse
import sys
from dataclasses import dataclass, field

BUCKETS = 64
WAYS = 4
SLOTS = 256
COUNT_MAX = 0xFFFF
SWAP_LIST_LENGTH = 32
SAMPLER_ENTRIES = 16
SAMPLE_INTERVAL_RESET = 16
KEY_MASK = (1 << 40) - 1

INVALIDATE = 1
WRITE_ROW = 2
VALIDATE = 3
READ_REMAP = 4
READ_COUNT = 5


def rotl32(value, amount):
    value &= 0xFFFFFFFF
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


@dataclass(frozen=True)
class HashResult:
    t: int
    h: int
    bank: int
    bucket: int


def bank_select(h, num_banks):
    return ((h & 0xFFFF) * num_banks) >> 16


def hash_key(key, num_banks=8):
    table = (key >> 32) & 0xFF
    t = (key & 0xFFFFFFFF) ^ (table * 0x01010101)
    h = t ^ rotl32(t, 11) ^ rotl32(t, 23)
    return HashResult(t, h, bank_select(h, num_banks), (h >> 16) & 0x3F)


@dataclass
class Way:
    valid: bool = False
    key: int = 0
    slot: int = 0

    def word(self):
        return (int(self.valid) << 48) | (self.slot << 40) | self.key


@dataclass
class LookupResult:
    hit: bool
    bank: int
    bucket: int
    way: int = -1
    slot: int = -1
    row: object = None


class Bank:
    def __init__(self):
        self.remap = [[Way() for _ in range(WAYS)] for _ in range(BUCKETS)]
        self.rows = [None] * SLOTS
        self.counts = [0] * SLOTS
        self.image = None

    # probe and count
    def probe(self, bucket, key):
        for way, entry in enumerate(self.remap[bucket]):
            if entry.valid and entry.key == key:
                return way, entry.slot
        return -1, -1

    def count_hit(self, slot):
        self.counts[slot] = min(self.counts[slot] + 1, COUNT_MAX)

    # swap operations
    def invalidate(self, bucket, way):
        self.image = [Way(entry.valid, entry.key, entry.slot) for entry in self.remap[bucket]]
        self.image[way].valid = False
        self.remap[bucket] = [Way(entry.valid, entry.key, entry.slot) for entry in self.image]

    def write_row(self, slot, row):
        self.rows[slot] = row

    def validate(self, bucket, way, slot, key):
        # VALIDATE writes the image kept by INVALIDATE, not the bucket as it stands now
        if self.image is None:
            raise RuntimeError("VALIDATE without INVALIDATE")
        merged = [Way(entry.valid, entry.key, entry.slot) for entry in self.image]
        merged[way] = Way(True, key & KEY_MASK, slot)
        self.remap[bucket] = merged
        self.counts[slot] = 0
        self.image = None

    # maintenance reads
    def read_remap(self, bucket, way):
        return self.remap[bucket][way].word()

    def read_count(self, word):
        value = 0
        for field_index in range(4):
            value |= self.counts[4 * word + field_index] << (16 * field_index)
        return value

    # clear after core reset
    def sweep(self):
        self.remap = [[Way() for _ in range(WAYS)] for _ in range(BUCKETS)]
        self.counts = [0] * SLOTS
        self.image = None


@dataclass
class SampleEntry:
    valid: bool = False
    key: int = 0
    count: int = 0


class MissSampler:
    def __init__(self):
        self.enabled = False
        self.interval = SAMPLE_INTERVAL_RESET
        self.clear()

    def reload_value(self):
        return max(self.interval, 1) - 1

    def clear(self):
        self.entries = [SampleEntry() for _ in range(SAMPLER_ENTRIES)]
        self.pointer = 0
        self.countdown = self.reload_value()

    def set_interval(self, value):
        self.interval = value & 0xFF

    # one clock cycle of the miss ports
    def cycle(self, port_keys):
        if not self.enabled:
            return None
        handshakes = [key for key in port_keys if key is not None]
        if not handshakes:
            return None
        if self.countdown:
            self.countdown -= 1
            return None
        self.countdown = self.reload_value()
        key = handshakes[0] & KEY_MASK
        self.record(key)
        return key

    def record(self, key):
        for entry in self.entries:
            if entry.valid and entry.key == key:
                entry.count = min(entry.count + 1, COUNT_MAX)
                return
        for entry in self.entries:
            if not entry.valid:
                entry.valid, entry.key, entry.count = True, key, 1
                return
        entry = self.entries[self.pointer]
        entry.valid, entry.key, entry.count = True, key, 1
        self.pointer = (self.pointer + 1) % SAMPLER_ENTRIES

    # register views
    def sample_key(self, index):
        return self.entries[index].key & 0xFFFFFFFF

    def sample_info(self, index):
        entry = self.entries[index]
        return (entry.count << 16) | (int(entry.valid) << 8) | (entry.key >> 32)


@dataclass
class SwapEntry:
    bank: int
    bucket: int
    way: int
    slot: int
    key: int

    def registers(self):
        low = self.key & 0xFFFFFFFF
        high = ((self.key >> 32) & 0xFF) | (self.slot << 8) | (self.bucket << 16)
        high |= (self.way << 24) | (self.bank << 28)
        return low, high

    @classmethod
    def from_registers(cls, low, high):
        key = ((high & 0xFF) << 32) | (low & 0xFFFFFFFF)
        return cls(bank=(high >> 28) & 0x7, bucket=(high >> 16) & 0x3F,
                   way=(high >> 24) & 0x3, slot=(high >> 8) & 0xFF, key=key)


@dataclass
class Hrb:
    num_banks: int = 8
    queue_depth: int = 4
    banks: list = field(default_factory=list)
    sampler: MissSampler = field(default_factory=MissSampler)
    swap_done: int = 0

    def __post_init__(self):
        self.banks = [Bank() for _ in range(self.num_banks)]

    def config_word(self):
        return (SAMPLER_ENTRIES << 24) | (SWAP_LIST_LENGTH << 16) | (self.queue_depth << 4) | self.num_banks

    def lookup(self, key):
        place = hash_key(key, self.num_banks)
        bank = self.banks[place.bank]
        way, slot = bank.probe(place.bucket, key & KEY_MASK)
        if way < 0:
            return LookupResult(False, place.bank, place.bucket)
        bank.count_hit(slot)
        return LookupResult(True, place.bank, place.bucket, way, slot, bank.rows[slot])

    # swap list
    def run_swap(self, entry, row):
        if entry.bank >= self.num_banks:
            return False
        bank = self.banks[entry.bank]
        bank.invalidate(entry.bucket, entry.way)
        bank.write_row(entry.slot, row)
        bank.validate(entry.bucket, entry.way, entry.slot, entry.key)
        return True

    def run_swap_list(self, entries, fetch):
        self.swap_done = 0
        for entry in entries[:SWAP_LIST_LENGTH]:
            row = fetch(entry.key) if entry.bank < self.num_banks else None
            self.run_swap(entry, row)
            self.swap_done += 1
        return self.swap_done

    def install(self, key, slot, way, row):
        place = hash_key(key, self.num_banks)
        entry = SwapEntry(place.bank, place.bucket, way, slot, key)
        self.run_swap(entry, row)
        return entry

    # maintenance reads
    def maintenance_read(self, bank, kind, index, way=0):
        if bank >= self.num_banks:
            return None
        if kind == 0:
            return self.banks[bank].read_remap(index, way)
        return self.banks[bank].read_count(index)

    def core_reset(self):
        for bank in self.banks:
            bank.sweep()
        self.sampler = MissSampler()
        self.swap_done = 0


def parse_key(text):
    key = int(text, 0)
    if not 0 <= key <= KEY_MASK:
        raise argparse.ArgumentTypeError(f"key {text} is not a 40-bit value")
    return key


def main(argv=None):
    parser = argparse.ArgumentParser(prog="hrb_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    hash_command = commands.add_parser("hash", help="print the bank and bucket of a key")
    hash_command.add_argument("key", type=parse_key)
    hash_command.add_argument("--banks", type=int, default=8, choices=(6, 8))

    study_command = commands.add_parser("study", help="run the throughput study")
    study_command.add_argument("--cycles", type=int, default=None)
    study_command.add_argument("--seed", type=int, default=None)
    study_command.add_argument("--quick", action="store_true")

    arguments = parser.parse_args(argv)

    if arguments.command == "hash":
        place = hash_key(arguments.key, arguments.banks)
        print(f"key 0x{arguments.key:010x} t 0x{place.t:08x} h 0x{place.h:08x} "
              f"bank {place.bank} bucket {place.bucket}")
        return 0

    import hrb_rate
    return hrb_rate.study(cycles=arguments.cycles, seed=arguments.seed, quick=arguments.quick)


if __name__ == "__main__":
    sys.exit(main())
