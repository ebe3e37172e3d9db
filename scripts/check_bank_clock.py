#!/usr/bin/env python3
"""Slew and arrival window at the partitions' clock pins on the routed top.

    check_bank_clock.py OUTDIR FINAL.odb PARASITICS_DIR FUNC.sdc PARTITION_VIEWS_DIR
"""

import os
import re
import sys

from check_corners import corner_libs, run_session

# The window of the specification's clocking section, at SS, TT and FF
SLEW_LIMIT_PS = float(os.environ.get("CHECK_BANK_CLOCK_SLEW_PS", "100"))
ARRIVAL_WINDOW_PS = float(os.environ.get("CHECK_BANK_CLOCK_WINDOW_PS", "15"))
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_bank_clock.tcl")
LINE = re.compile(r"^bank_clock: (\w+) (\S+) arrival_ps (\S+) slew_ps (\S+)$")


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    outdir, odb, parasitics, sdc, views = sys.argv[1:6]
    os.makedirs(outdir, exist_ok=True)

    # Every input must exist before anything is timed
    inputs = [odb, sdc]
    for corner, view in CORNERS.items():
        inputs += [os.path.join(parasitics, f"{corner}.spef"), os.path.join(views, f"hrb_bank_{view}.lib")]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"bank_clock: missing {path}")
        print(f"check-bank-clock: FAIL, {len(missing)} inputs missing")
        sys.exit(1)

    failures = []
    rows = []
    for corner, view in CORNERS.items():
        print(f"bank_clock: timing {corner}")
        log = os.path.join(outdir, f"func_{corner}.log")
        environment = {"HRB_ODB": odb, "HRB_SDC": sdc, "HRB_CORNER": corner, "HRB_CLOCK_PIN": "clk",
                       "HRB_LIBS": " ".join(corner_libs(corner) + [os.path.join(views, f"hrb_bank_{view}.lib")]),
                       "HRB_SPEF": os.path.join(parasitics, f"{corner}.spef")}
        ok, lines = run_session(["openroad", "-exit", "-no_splash", SCRIPT], environment, log, 1800)
        found = [match.groups() for match in map(LINE.match, lines) if match]
        errors = [line for line in lines if line.startswith("bank_clock: ERROR") or line.startswith("Error")]
        if not ok or not found:
            failures.append(f"{corner}: {errors[0] if errors else 'no result, see ' + log}")
            continue
        mean = sum(float(row[2]) for row in found) / len(found)
        for row in found:
            rows.append(row + (mean,))

    print(f"{'corner':<6} {'pin':<24} {'arrival ps':>10} {'from mean':>9} {'slew ps':>8}")
    worst_slew = 0.0
    worst_offset = 0.0
    for corner, pin, arrival, slew, mean in rows:
        offset = float(arrival) - mean
        worst_slew = max(worst_slew, float(slew))
        worst_offset = max(worst_offset, abs(offset))
        print(f"{corner:<6} {pin:<24} {float(arrival):>10.1f} {offset:>+9.1f} {float(slew):>8.1f}")
        if float(slew) > SLEW_LIMIT_PS:
            failures.append(f"{corner} {pin}: slew {float(slew):.1f} ps over {SLEW_LIMIT_PS:g} ps")
        if abs(offset) > ARRIVAL_WINDOW_PS:
            failures.append(f"{corner} {pin}: arrival {offset:+.1f} ps from the mean, outside {ARRIVAL_WINDOW_PS:g} ps")
    print(f"FIGURE bank_clock_slew_ps {worst_slew:.1f}")
    print(f"FIGURE bank_clock_arrival_offset_ps {worst_offset:.1f}")
    for failure in failures:
        print(f"bank_clock: {failure}")
    if failures or not rows:
        print(f"check-bank-clock: FAIL, slew {worst_slew:.1f} ps (at most {SLEW_LIMIT_PS:g}), arrival within "
              f"{worst_offset:.1f} ps of the mean (at most {ARRIVAL_WINDOW_PS:g}), {len(failures)} failures")
        sys.exit(1)
    print(f"check-bank-clock: PASS, slew {worst_slew:.1f} ps (at most {SLEW_LIMIT_PS:g}), arrival within "
          f"{worst_offset:.1f} ps of the mean (at most {ARRIVAL_WINDOW_PS:g})")


if __name__ == "__main__":
    main()
