#!/usr/bin/env python3
# Lookup rate study

import random
import statistics
import sys
import time

from hrb_model import BUCKETS, KEY_MASK, WAYS, hash_key

LANES = 8
SKID_ENTRIES = 2
MAINT_SLOT = LANES
SWAP_PACE = 64
TARGET_PCT = 80.0
MARGIN_PCT = 5.0
SWAP_RATIO_PCT = 90.0
PLANNED_DEPTH = 4
DEPTHS = range(1, 9)
BANK_COUNTS = (8, 6)
SEED = 20240601
CYCLES = 200_000
WARMUP = 2_000
BATCHES = 20

# A credit spent at launch edge L is back in the counter at L+4 and can be spent at
# L+5. The long-loop case adds a register stage to each of the two long buses.
CREDIT_LOOP = 5
EXTRA_STAGES = 2
HALF_TABLE = 0.5

# Maintenance timing in edges after the grant of an operation's slot at edge G. The
# INVALIDATE write can be granted once the bucket image is registered at G+1, and
# the swap engine launches the next operation once maint_done has crossed back.
INVALIDATE_WRITE_REQUEST = 1
NEXT_LAUNCH_AFTER = {"invalidate": 3, "write_row": 4, "validate": 5}


def round_robin_table():
    slots = LANES + 1
    table = []
    for pointer in range(slots):
        row = []
        for mask in range(1 << slots):
            grant = -1
            for step in range(slots):
                candidate = (pointer + step) % slots
                if mask >> candidate & 1:
                    grant = candidate
                    break
            row.append(grant)
        table.append(row)
    return table


GRANT = round_robin_table()


def resident_banks(num_banks, rng, fraction=1.0):
    occupancy = [[0] * BUCKETS for _ in range(num_banks)]
    keys = set()
    banks = []
    free_ways = round(num_banks * BUCKETS * WAYS * fraction)
    attempts = 0
    while free_ways and attempts < 1_000_000:
        attempts += 1
        key = rng.getrandbits(40) & KEY_MASK
        if key in keys:
            continue
        place = hash_key(key, num_banks)
        if occupancy[place.bank][place.bucket] == WAYS:
            continue
        occupancy[place.bank][place.bucket] += 1
        keys.add(key)
        banks.append(place.bank)
        free_ways -= 1
    return banks


# serial list runner, one operation outstanding, paced per bank
class SwapEngine:
    def __init__(self, num_banks, rng, hot_bank=None, list_length=32):
        self.num_banks = num_banks
        self.rng = rng
        self.hot_bank = hot_bank
        self.list_length = list_length
        self.entries = []
        self.last_start = [-SWAP_PACE] * num_banks
        self.next_launch = 0
        self.phase = None
        self.swaps = 0
        self.slots = 0

    def next_entry_bank(self):
        if not self.entries:
            if self.hot_bank is None:
                self.entries = [self.rng.randrange(self.num_banks) for _ in range(self.list_length)]
            else:
                self.entries = [self.hot_bank] * self.list_length
        return self.entries[0]

    # load the launch register, which the partition registers one edge later
    def launch(self, edge):
        if self.phase is not None or edge < self.next_launch:
            return None
        bank = self.next_entry_bank()
        if edge - self.last_start[bank] < SWAP_PACE:
            return None
        self.entries.pop(0)
        self.last_start[bank] = edge
        self.phase = "invalidate_read"
        self.swaps += 1
        return bank

    # take the granted slot and give the edge of the next request, if any
    def granted(self, edge):
        self.slots += 1
        if self.phase == "invalidate_read":
            self.phase = "invalidate_write"
            return edge + INVALIDATE_WRITE_REQUEST
        if self.phase == "invalidate_write":
            self.phase = "write_row"
            return edge + NEXT_LAUNCH_AFTER["invalidate"] + 1
        if self.phase == "write_row":
            self.phase = "validate"
            return edge + NEXT_LAUNCH_AFTER["write_row"] + 1
        self.phase = None
        self.next_launch = edge + NEXT_LAUNCH_AFTER["validate"]
        return None


def simulate(num_banks, queue_depth, cycles, seed, swap=None, extra_stages=0,
             resident_fraction=1.0, lanes=LANES, warmup=WARMUP, batches=BATCHES):
    rng = random.Random(seed)
    key_banks = resident_banks(num_banks, rng, resident_fraction)
    if len(key_banks) < round(num_banks * BUCKETS * WAYS * resident_fraction):
        raise RuntimeError("could not place the resident rows")
    draw = rng.choice

    skid = [[] for _ in range(lanes)]
    launch = [-1] * LANES
    request = [-1] * LANES
    credit = [[queue_depth] * num_banks for _ in range(LANES)]
    pulse_partition = []
    pulse_return = [[] for _ in range(1 + extra_stages)]
    queue = [[0] * LANES for _ in range(num_banks)]
    queue_mask = [0] * num_banks
    pointer = [0] * num_banks
    maint_mask = [0] * num_banks
    maint_arrivals = {}

    engine = None
    if swap is not None:
        engine = SwapEngine(num_banks, rng, hot_bank=swap.get("hot_bank"))

    batch_length = cycles // batches
    batch_counts = []
    count = 0
    total = warmup + batch_length * batches

    for edge in range(total):
        if edge >= warmup and (edge - warmup) % batch_length == 0:
            if edge > warmup:
                batch_counts.append(count)
            count = 0

        # launch at E1 from the skid head on a non-zero credit
        occupancy = [len(entries) for entries in skid]
        new_launch = [-1] * lanes
        for lane in range(lanes):
            entries = skid[lane]
            if entries:
                bank = entries[0]
                if credit[lane][bank]:
                    credit[lane][bank] -= 1
                    new_launch[lane] = entries.pop(0)

        # return last cycle's credit pulses to the counters
        for lane, bank in pulse_return.pop():
            credit[lane][bank] += 1
        pulse_return.insert(0, pulse_partition)
        pulse_partition = []

        # arbitrate at E3 in every bank
        request_mask = [0] * num_banks
        for lane in range(lanes):
            bank = request[lane]
            if bank >= 0:
                request_mask[bank] |= 1 << lane
        for bank in range(num_banks):
            arrivals = request_mask[bank]
            waiting = queue[bank]
            mask = queue_mask[bank] | arrivals | (maint_mask[bank] << MAINT_SLOT)
            grant = GRANT[pointer[bank]][mask] if mask else -1
            if grant >= 0:
                pointer[bank] = (grant + 1) % (LANES + 1)
            if grant == MAINT_SLOT:
                maint_mask[bank] = 0
                again = engine.granted(edge)
                if again is not None:
                    maint_arrivals.setdefault(again, []).append(bank)
            elif grant >= 0:
                count += 1
                pulse_partition.append((grant, bank))
                if waiting[grant]:
                    waiting[grant] -= 1
                    if not waiting[grant]:
                        queue_mask[bank] &= ~(1 << grant)
                else:
                    arrivals &= ~(1 << grant)

            # queue the requests that were not bypassed
            while arrivals:
                low = arrivals & -arrivals
                lane = low.bit_length() - 1
                waiting[lane] += 1
                if waiting[lane] > queue_depth:
                    raise AssertionError(f"lane queue overflow in bank {bank} lane {lane}")
                queue_mask[bank] |= low
                arrivals ^= low

        # maintenance operations reach the partitions
        if engine is not None:
            for bank in maint_arrivals.pop(edge, ()):
                maint_mask[bank] = 1
            bank = engine.launch(edge)
            if bank is not None:
                maint_arrivals.setdefault(edge + 1, []).append(bank)

        # request registers at E2, launch registers at E1
        request = launch
        launch = new_launch

        # accept at E0 on the registered ready
        for lane in range(lanes):
            if occupancy[lane] < SKID_ENTRIES:
                skid[lane].append(draw(key_banks))

    batch_counts.append(count)
    rates = [100.0 * value / (batch_length * num_banks) for value in batch_counts]
    mean = statistics.fmean(rates)
    spread = 2.09 * statistics.stdev(rates) / len(rates) ** 0.5
    result = {"rate": mean, "half_width": spread, "cycles": batch_length * batches}
    if engine is not None:
        result["swaps"] = engine.swaps
        result["swap_slots_pct"] = 100.0 * engine.slots / (total * num_banks)
        result["cycles_per_swap"] = total / max(engine.swaps, 1)
    return result


def report(label, result):
    print(f"  {label}: {result['rate']:6.2f} % of peak (+/- {result['half_width']:.2f})", flush=True)


def sweep_depths(title, cycles, seed, **options):
    print(title)
    rates = {}
    for num_banks in BANK_COUNTS:
        for depth in DEPTHS:
            result = simulate(num_banks, depth, cycles, seed, **options)
            rates[num_banks, depth] = result["rate"]
            report(f"NUM_BANKS {num_banks} QUEUE_DEPTH {depth}", result)
    return rates


def study(cycles=None, seed=None, quick=False):
    cycles = cycles or (20_000 if quick else CYCLES)
    seed = SEED if seed is None else seed
    started = time.time()
    print(f"lookup rate study: {cycles} cycles after {WARMUP} warm-up, seed {seed}")

    # rate against queue depth
    base = sweep_depths(f"full table, credit loop {CREDIT_LOOP} cycles", cycles, seed)
    long_loop = sweep_depths(f"full table, credit loop {CREDIT_LOOP + EXTRA_STAGES} cycles",
                             cycles, seed, extra_stages=EXTRA_STAGES)

    # rows placed by the hash into half the ways
    for num_banks in BANK_COUNTS:
        banks = resident_banks(num_banks, random.Random(seed), HALF_TABLE)
        rows = [banks.count(bank) for bank in range(num_banks)]
        print(f"half table, NUM_BANKS {num_banks}: rows per bank {rows}, "
              f"balance limit {100.0 * len(banks) / (num_banks * max(rows)):.2f} % of peak")
    half = sweep_depths(f"half table, credit loop {CREDIT_LOOP} cycles", cycles, seed,
                        resident_fraction=HALF_TABLE)

    # smallest depth with margin at both bank counts
    chosen = None
    for depth in DEPTHS:
        if all(base[num_banks, depth] >= TARGET_PCT + MARGIN_PCT
               and long_loop[num_banks, depth] >= TARGET_PCT
               for num_banks in BANK_COUNTS):
            chosen = depth
            break

    # rate with a bulk swap running
    swap_rows = []
    swap_depths = sorted({chosen or max(DEPTHS), PLANNED_DEPTH})
    print("bulk swap running, full table")
    for depth in swap_depths:
        for num_banks in BANK_COUNTS:
            for name, swap in (("uniform", {}), ("one bank", {"hot_bank": 0})):
                result = simulate(num_banks, depth, cycles, seed, swap=swap)
                ratio = 100.0 * result["rate"] / base[num_banks, depth]
                swap_rows.append((depth, num_banks, name, result["rate"], ratio))
                report(f"NUM_BANKS {num_banks} QUEUE_DEPTH {depth} list {name}", result)
                print(f"    {ratio:.2f} % of the rate without a swap, one swap every "
                      f"{result['cycles_per_swap']:.1f} cycles, "
                      f"{result['swap_slots_pct']:.2f} % of arbiter slots", flush=True)

    # summary
    print()
    print(f"rate in % of peak, NUM_BANKS 8 and 6")
    print("QUEUE_DEPTH  loop 5 (8, 6)    loop 7 (8, 6)    half table (8, 6)")
    for depth in DEPTHS:
        cells = []
        for rates in (base, long_loop, half):
            cells.append("  ".join(f"{rates[num_banks, depth]:6.2f}" for num_banks in BANK_COUNTS))
        print(f"{depth:11d}  " + "   ".join(cells))
    print()

    status = 0
    rule = (f"{TARGET_PCT + MARGIN_PCT:.0f} % at loop {CREDIT_LOOP} and {TARGET_PCT:.0f} % "
            f"at loop {CREDIT_LOOP + EXTRA_STAGES}, both bank counts")
    if chosen is None:
        print(f"FAIL no QUEUE_DEPTH reaches {rule}")
        status = 1
    else:
        print(f"chosen QUEUE_DEPTH {chosen}: smallest depth with {rule}")
        if chosen != PLANNED_DEPTH:
            print(f"note: the plan sets QUEUE_DEPTH {PLANNED_DEPTH}")
    for depth in swap_depths:
        worst = min(row[4] for row in swap_rows if row[0] == depth)
        verdict = "pass" if worst >= SWAP_RATIO_PCT else "FAIL"
        print(f"{verdict} QUEUE_DEPTH {depth}: lowest rate during a bulk swap is {worst:.2f} % "
              f"of the rate without one (limit {SWAP_RATIO_PCT:.0f} %)")
        if depth == chosen and worst < SWAP_RATIO_PCT:
            status = 1
    print(f"study took {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(study())
