#!/usr/bin/env python3
"""Long buses of the routed top: length, layers and drivers of each bus."""
import re
import sys
from collections import defaultdict


def main():
    log = open(sys.argv[1]).read()
    buses = defaultdict(lambda: {"nets": 0, "lengths": defaultdict(float), "longest": 0.0,
                                 "drivers": defaultdict(int), "unrouted": 0})
    tracks = {}
    current = None
    net_length = 0.0
    for line in log.splitlines():
        match = re.match(r"bus-net (\S+) (\S+) drivers (\S*)", line)
        if match:
            if current:
                current["longest"] = max(current["longest"], net_length)
            current = buses[match.group(1)]
            current["nets"] += 1
            for driver in filter(None, match.group(3).split(",")):
                current["drivers"][re.sub(r"_ASAP7_75t_\w+$", "", driver)] += 1
            net_length = 0.0
            continue
        match = re.search(r"Layer (M\d+)\s*:\s*([\d.]+)um", line)
        if match and current:
            current["lengths"][match.group(1)] += float(match.group(2))
            net_length += float(match.group(2))
            continue
        match = re.match(r"bus-tracks (M\d+) ([\d.]+)", line)
        if match:
            tracks[match.group(1)] = float(match.group(2))
    if current:
        current["longest"] = max(current["longest"], net_length)
    if not buses or not tracks:
        print("bus: FAIL, the report holds no bus or no track capacity")
        return 1

    upper = defaultdict(float)
    for name, bus in buses.items():
        total = sum(bus["lengths"].values())
        if total == 0:
            print(f"bus: FAIL, the {name} bus has no routed wire")
            return 1
        shares = ", ".join(f"{layer} {100 * length / total:.0f}%"
                           for layer, length in sorted(bus["lengths"].items()))
        drivers = ", ".join(f"{count} {cell}" for cell, count in sorted(bus["drivers"].items()))
        print(f"bus: {name} nets {bus['nets']} mean_um {total / bus['nets']:.1f} "
              f"longest_um {bus['longest']:.1f} layers {shares} drivers {drivers}")
        for layer in tracks:
            upper[layer] += bus["lengths"].get(layer, 0.0)
    for layer, capacity in sorted(tracks.items()):
        print(f"bus: tracks {layer} bus_um {upper[layer]:.0f} over_partitions_um {capacity:.0f} "
              f"share_at_most {100 * upper[layer] / capacity:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
