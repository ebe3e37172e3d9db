#!/usr/bin/env python3
"""Skew and insertion delay at the port registers of one level.

    check_skew.py LEVEL OUTDIR FINAL.odb PARASITICS_DIR FUNC.sdc SHIFT.sdc
"""

import os
import re
import sys

from check_corners import CORNERS, MODES, corner_libs, run_session

# The larger of 5% of the 1 ns period and 30 ps
LIMIT_PS = float(os.environ.get("CHECK_SKEW_LIMIT_PS", "50"))
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_skew.tcl")
LINE = re.compile(r"^skew: (\w+) (\w+) clock (\S+) registers (\d+) mean_ps (\S+) spread_ps (\S+) worst (\S+)$")


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    level, outdir, odb, parasitics = sys.argv[1:5]
    sdc = dict(zip(MODES, sys.argv[5:7]))
    os.makedirs(outdir, exist_ok=True)

    # Every input must exist before anything is timed
    missing = [odb] + list(sdc.values()) + [os.path.join(parasitics, f"{corner}.spef") for corner in CORNERS]
    missing = [path for path in missing if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"skew: missing {path}")
        print(f"check-skew {level}: FAIL, no routed database with parasitics to time "
              f"({len(missing)} inputs missing)")
        sys.exit(1)

    # Time each mode at each corner in a session of its own
    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            print(f"skew: {level} {mode} {corner}")
            log = os.path.join(outdir, f"{mode}_{corner}.log")
            environment = {"HRB_ODB": odb, "HRB_LIBS": " ".join(corner_libs(corner)),
                           "HRB_SPEF": os.path.join(parasitics, f"{corner}.spef"),
                           "HRB_SDC": sdc[mode], "HRB_MODE": mode, "HRB_CORNER": corner}
            ok, lines = run_session(["openroad", "-exit", "-no_splash", SCRIPT], environment, log, 1800)
            found = [LINE.match(line) for line in lines]
            found = [match for match in found if match]
            errors = [line for line in lines if line.startswith("skew: ERROR") or line.startswith("Error")]
            if not ok or not found:
                failures.append(f"{mode} {corner}: {errors[0] if errors else 'no result, see ' + log}")
                continue
            for match in found:
                rows.append(match.groups())

    if rows:
        print(f"{'mode':<6} {'corner':<6} {'clock':<6} {'registers':>9} {'mean ps':>8} {'spread ps':>9}  worst")
        for mode, corner, clock, count, mean, spread, worst in rows:
            print(f"{mode:<6} {corner:<6} {clock:<6} {count:>9} {float(mean):>8.1f} {float(spread):>9.1f}  {worst}")
            if float(spread) > LIMIT_PS:
                failures.append(f"{mode} {corner} {clock}: {float(spread):.1f} ps from the mean")
    worst = max((float(row[5]) for row in rows), default=float("nan"))
    print(f"FIGURE port_skew_spread_ps {worst:.1f}")
    for failure in failures:
        print(f"skew: {failure}")
    if failures or len(rows) == 0:
        print(f"check-skew {level}: FAIL, port_skew_spread_ps {worst:.1f} (at most {LIMIT_PS:g}), "
              f"{len(failures)} failures")
        sys.exit(1)
    print(f"check-skew {level}: PASS, port_skew_spread_ps {worst:.1f} (at most {LIMIT_PS:g})")


if __name__ == "__main__":
    main()
