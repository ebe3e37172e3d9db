#!/usr/bin/env python3
"""Copy a SPEF with the resistances of one net scaled.

    spef_scale_net.py IN.spef OUT.spef NET FACTOR
"""

import sys


def main():
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(source).read().splitlines()

    # Find the net's index in the name map
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
            index = fields[0]
            break
    if index is None:
        raise SystemExit(f"spef_scale_net: {net} is not in {source}")

    # Scale each resistor of that net
    scaled = 0
    inside = False
    in_resistors = False
    with open(target, "w") as handle:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                inside = fields[1] in (index, net)
            elif fields[:1] == ["*RES"]:
                in_resistors = inside
            elif fields[:1] == ["*END"]:
                inside = in_resistors = False
            elif in_resistors and len(fields) == 4:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}"
                scaled += 1
            handle.write(line + "\n")
    print(f"spef_scale_net: {scaled} resistors of {net} scaled by {factor:g}")
    if scaled == 0:
        raise SystemExit(f"spef_scale_net: {net} has no resistors in {source}")


if __name__ == "__main__":
    main()
