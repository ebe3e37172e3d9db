#!/usr/bin/env python3
"""SLVT share of the standard cells over both levels.

    check_slvt.py TOP_NETLIST.v PARTITION_NETLIST.v
"""

import re
import sys

LIMIT_PCT = 28.0
TOP = "hrb_top"
PARTITION = "hrb_bank"
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}


def read_modules(paths):
    """Map each module to the count of every type that it instantiates."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            counts = {}
            body = match.group(2)
            body = body[body.find(";") + 1:]
            for kind, _ in INSTANCE.findall(body):
                if kind not in KEYWORDS:
                    counts[kind] = counts.get(kind, 0) + 1
            modules[match.group(1)] = counts
    return modules


def tally(modules, name, stop, seen=()):
    """Standard cells below NAME by type, partitions left out, and how many partitions it holds."""
    if name in seen:
        raise SystemExit(f"check-slvt: FAIL, {name} instantiates itself")
    cells = {}
    partitions = 0
    for kind, count in modules[name].items():
        if kind == stop:
            partitions += count
        elif kind in modules:
            inner, inner_partitions = tally(modules, kind, stop, seen + (name,))
            for cell, number in inner.items():
                cells[cell] = cells.get(cell, 0) + count * number
            partitions += count * inner_partitions
        elif CELL.match(kind):
            cells[kind] = cells.get(kind, 0) + count
        elif not kind.startswith("fake"):
            raise SystemExit(f"check-slvt: FAIL, {name} uses {kind}, which is neither a cell, a macro nor a module given")
    return cells, partitions


def share(cells):
    counted = {kind: count for kind, count in cells.items() if not PHYSICAL.match(kind)}
    total = sum(counted.values())
    slvt = sum(count for kind, count in counted.items() if kind.endswith("_SL"))
    physical = sum(cells.values()) - total
    return total, slvt, physical


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    top_path, partition_path = sys.argv[1:]
    for path in (top_path, partition_path):
        print(f"slvt: reading {path}")
    try:
        modules = read_modules([partition_path])
        modules.update({k: v for k, v in read_modules([top_path]).items() if k != PARTITION})
    except OSError as error:
        raise SystemExit(f"check-slvt: FAIL, {error}")
    for name in (TOP, PARTITION):
        if name not in modules:
            raise SystemExit(f"check-slvt: FAIL, no module {name} in the netlists")

    # Count each level, then the partition once a copy
    top_cells, copies = tally(modules, TOP, PARTITION)
    partition_cells, _ = tally(modules, PARTITION, None)
    top_total, top_slvt, top_physical = share(top_cells)
    partition_total, partition_slvt, partition_physical = share(partition_cells)
    if copies == 0 or partition_total == 0 or top_total == 0:
        raise SystemExit(f"check-slvt: FAIL, {copies} partitions, {partition_total} partition cells, "
                         f"{top_total} top cells")
    total = top_total + copies * partition_total
    slvt = top_slvt + copies * partition_slvt
    percent = 100.0 * slvt / total

    print(f"{'level':<12} {'copies':>6} {'cells':>8} {'slvt':>7} {'share':>7} {'taps, fill, decap':>18}")
    print(f"{PARTITION:<12} {copies:>6} {partition_total:>8} {partition_slvt:>7} "
          f"{100.0 * partition_slvt / partition_total:>6.1f}% {partition_physical:>18}")
    print(f"{TOP + ' own':<12} {1:>6} {top_total:>8} {top_slvt:>7} "
          f"{100.0 * top_slvt / top_total:>6.1f}% {top_physical:>18}")
    print(f"{'all levels':<12} {'':>6} {total:>8} {slvt:>7} {percent:>6.1f}%")
    print(f"FIGURE slvt_share_pct {percent:.2f}")
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print(f"check-slvt: {verdict}, slvt_share_pct {percent:.2f} (at most {LIMIT_PCT:g})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
