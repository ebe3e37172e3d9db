#!/usr/bin/env python3
"""Flat timing across the top and its partitions.

    check_flat.py OUTDIR TOP_NETLIST PARTITION_NETLIST TOP_PARASITICS_DIR PARTITION_PARASITICS_DIR FUNC.sdc SHIFT.sdc
"""

import os
import re
import sys

from check_corners import CORNERS, MODES, corner_libs, run_session

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_flat.tcl")
TOTAL = re.compile(r"^flat: (\w+) (\w+) (setup|hold) wns_ps (\S+) tns_ps (\S+)$")
SEGMENT = re.compile(r"^flat: (\w+) (\w+) (setup|hold) segment (\w+) pins (\d+) slack_ps (\S+)(?: from (\S+) to (\S+))?$")


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    outdir, top_netlist, partition_netlist, top_parasitics, partition_parasitics = sys.argv[1:6]
    sdc = dict(zip(MODES, sys.argv[6:8]))
    os.makedirs(outdir, exist_ok=True)

    # Every input must exist before anything is timed
    inputs = [top_netlist, partition_netlist] + list(sdc.values())
    for corner in CORNERS:
        inputs += [os.path.join(top_parasitics, f"{corner}.spef"), os.path.join(partition_parasitics, f"{corner}.spef")]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"flat: missing {path}")
        print(f"check-flat: FAIL, the final netlists and parasitics of both levels are needed "
              f"({len(missing)} inputs missing)")
        sys.exit(1)

    # Time each mode at each corner in a session of its own
    totals = []
    segments = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            print(f"flat: {mode} {corner}")
            log = os.path.join(outdir, f"{mode}_{corner}.log")
            environment = {"HRB_LIBS": " ".join(corner_libs(corner)),
                           "HRB_TOP_NETLIST": top_netlist, "HRB_PARTITION_NETLIST": partition_netlist,
                           "HRB_TOP_SPEF": os.path.join(top_parasitics, f"{corner}.spef"),
                           "HRB_PARTITION_SPEF": os.path.join(partition_parasitics, f"{corner}.spef"),
                           "HRB_SDC": sdc[mode], "HRB_MODE": mode, "HRB_CORNER": corner}
            ok, lines = run_session(["sta", "-no_splash", "-exit", SCRIPT], environment, log, 3600)
            found_totals = [m.groups() for m in map(TOTAL.match, lines) if m]
            found_segments = [m.groups() for m in map(SEGMENT.match, lines) if m]
            if not ok or len(found_totals) != 2 or len(found_segments) != 10:
                errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
                failures.append(f"{mode} {corner}: {errors[0] if errors else 'incomplete, see ' + log}")
                continue
            totals += found_totals
            segments += found_segments

    # Write the report and judge it
    report = ["Flat timing of hrb_top with its partitions", "",
              f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11}"]
    for mode, corner, check, wns, tns in totals:
        report.append(f"{mode:<6} {corner:<6} {check:<6} {float(wns):>9.1f} {float(tns):>11.1f}")
        if float(wns) < 0:
            failures.append(f"{mode} {corner} {check} WNS {float(wns):.1f} ps")
    report += ["", f"{'mode':<6} {'corner':<6} {'check':<6} {'segment':<12} {'slack ps':>9}  worst path"]
    for mode, corner, check, segment, pins, slack, start, end in segments:
        path = f"{start} -> {end}" if start else "no path"
        value = f"{float(slack):>9.1f}" if slack != "none" else f"{'none':>9}"
        report.append(f"{mode:<6} {corner:<6} {check:<6} {segment:<12} {value}  {path}")
    with open(os.path.join(outdir, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    setup = min((float(row[3]) for row in totals if row[2] == "setup"), default=float("nan"))
    hold = min((float(row[3]) for row in totals if row[2] == "hold"), default=float("nan"))
    print(f"FIGURE flat_setup_wns_ps {setup:.1f}")
    print(f"FIGURE flat_hold_wns_ps {hold:.1f}")
    for failure in failures:
        print(f"flat: {failure}")
    verdict = "FAIL" if failures or not totals else "PASS"
    print(f"check-flat: {verdict}, flat_setup_wns_ps {setup:.1f}, flat_hold_wns_ps {hold:.1f}, "
          f"report in {outdir}/report.txt")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
