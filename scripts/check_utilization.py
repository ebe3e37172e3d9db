#!/usr/bin/env python3
"""Starting utilization of the partition.

    check_utilization.py FLOORPLAN.odb PLACED.odb CONFIG.mk
    check_utilization.py --facts FACTS.json
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION, extract  # noqa: E402

LEVEL = "hrb_bank"


def main():
    # Take the measurement that the floorplan check makes, or facts written earlier
    if len(sys.argv) == 3 and sys.argv[1] == "--facts":
        print(f"utilization: reading {sys.argv[2]}")
        with open(sys.argv[2]) as handle:
            facts = json.load(handle)
    elif len(sys.argv) == 4:
        for path in sys.argv[1:]:
            if not os.path.exists(path):
                raise SystemExit(f"check-utilization: FAIL, {path} does not exist")
        print(f"utilization: reading {sys.argv[1]}")
        facts = extract(LEVEL, *sys.argv[1:])
    else:
        raise SystemExit(__doc__)

    percent = facts.get("floorplan_utilization_pct")
    if not isinstance(percent, (int, float)):
        raise SystemExit("check-utilization: FAIL, the floorplan facts hold no utilization")
    low, high = UTILIZATION
    print(f"FIGURE utilization_pct {percent:.2f}")
    verdict = "PASS" if low <= percent <= high else "FAIL"
    print(f"check-utilization: {verdict}, utilization_pct {percent:.2f} "
          f"(standard cells and macros over the core, target 53, held to {low:g} to {high:g})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
