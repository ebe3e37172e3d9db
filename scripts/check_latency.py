#!/usr/bin/env python3
"""Hit latency of every bank on the final netlists against the RTL.

    check_latency.py OUTDIR CELLS.v TOP_NETLIST PARTITION_NETLIST [TOP_PARASITICS PARTITION_PARASITICS FUNC.sdc]

With the parasitics and constraints, the netlist run has delays at SS.
"""

import glob
import json
import os
import re
import subprocess
import sys

import latency_sdf

SPEC_LATENCY = 7
BANKS = 8
LANES = 8
BENCH = "tests/cases/checks_latency_tb.sv"
MACRO_MODELS = sorted(glob.glob("rtl/models/*.sv"))
RTL_EXTRA = ["tests/bank/ICGx1_ASAP7_75t_L.sv"]
MIN_TIMED_RISE_NS = 0.01
MEASURE = re.compile(r"^latency: bank (\d+) lane (\d+) accepted at edge (-?\d+), rsp_valid sampled at edge (-?\d+), "
                     r"(-?\d+) cycles$")
RISE = re.compile(r"^latency: RISE rsp_valid rises (\S+) to (\S+) ns after the clock port's edge$")
RESULT = re.compile(r"^latency: RESULT measured (\d+) of (\d+) min (-?\d+) max (-?\d+) errors (\d+)$")


def simulate(name, outdir, sources, options=(), timed=False):
    """Build the bench in Icarus, run it, and return the latency of each bank and lane with the error count."""
    image = os.path.join(outdir, f"{name}.vvp")
    log = os.path.join(outdir, f"{name}.log")
    print(f"latency: building the {name} run in Icarus")
    result = subprocess.run(["iverilog", "-g2012", *options, "-o", image, "-s", "checks_latency_tb"] + sources + [BENCH],
                            capture_output=True, text=True, timeout=1800)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: constant selects" not in line]
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        return None, f"the {name} build failed"

    print(f"latency: running the {name} run")
    with open(log, "w") as handle:
        try:
            subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT, timeout=5400)
        except subprocess.TimeoutExpired:
            return None, f"the {name} run timed out"

    # Collect the measurements and the bench's own verdict
    table = {}
    summary = None
    sdf_errors = 0
    rise = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith("latency: ERROR") or line.startswith("SDF ERROR"):
                sdf_errors += line.startswith("SDF ERROR")
                if sdf_errors <= 10:
                    print(f"  {name}: {line}")
            match = MEASURE.match(line)
            if match:
                bank, lane, latency = int(match.group(1)), int(match.group(2)), int(match.group(5))
                table[(bank, lane)] = latency
            match = RISE.match(line)
            if match:
                rise = (float(match.group(1)), float(match.group(2)))
                print(f"  {name}: rsp_valid rises {rise[0]:.3f} to {rise[1]:.3f} ns after the clock port's edge")
            match = RESULT.match(line)
            if match:
                summary = [int(value) for value in match.groups()]
    if summary is None:
        return table, f"the {name} run ended without its result line, see {log}"
    if sdf_errors:
        return table, f"Icarus rejected {sdf_errors} parts of the SDF, see {log}"
    if timed and (rise is None or rise[0] < MIN_TIMED_RISE_NS):
        return table, f"the {name} run shows no delay at rsp_valid, so the SDF did not take effect"
    measured, expected, _, _, errors = summary
    if errors:
        return table, f"the {name} run reported {errors} errors, see {log}"
    if measured != BANKS * LANES or len(table) != BANKS * LANES:
        return table, f"the {name} run measured {measured} of {BANKS * LANES} lookups"
    return table, None


def print_table(name, table):
    print(f"latency: {name}, cycles from lane acceptance to rsp_valid")
    print("  bank  " + " ".join(f"lane{lane}" for lane in range(LANES)) + "    min  max")
    for bank in range(BANKS):
        values = [table.get((bank, lane)) for lane in range(LANES)]
        cells = " ".join(f"{'-' if value is None else value:>5}" for value in values)
        known = [value for value in values if value is not None]
        low = min(known) if known else "-"
        high = max(known) if known else "-"
        print(f"  {bank:>4}  {cells}  {low:>5} {high:>4}")


def main():
    if len(sys.argv) not in (5, 8):
        raise SystemExit(__doc__)
    outdir, cells, top_netlist, partition_netlist = sys.argv[1:5]
    timed = len(sys.argv) == 8
    check = "check-latency-sdf" if timed else "check-latency-netlist"
    os.makedirs(outdir, exist_ok=True)
    with open("design.json") as handle:
        rtl = json.load(handle)["files"]
    missing = [path for path in [cells, top_netlist, partition_netlist, BENCH] + rtl + MACRO_MODELS + RTL_EXTRA
               if not os.path.exists(path)]
    if missing:
        print(f"{check}: FAIL, {missing[0]} does not exist ({len(missing)} inputs missing)")
        sys.exit(1)

    # Take the figure to compare against from the RTL in the same bench
    rtl_table, problem = simulate("rtl", outdir, rtl + MACRO_MODELS + RTL_EXTRA)
    if problem:
        print(f"{check}: FAIL, {problem}")
        sys.exit(1)
    print_table("RTL", rtl_table)
    rtl_figures = sorted(set(rtl_table.values()))
    if rtl_figures != [SPEC_LATENCY]:
        print(f"{check}: FAIL, the RTL gives {rtl_figures} cycles, the specification {SPEC_LATENCY}")
        sys.exit(1)

    # Run the same bench on both final netlists
    if timed:
        sources, sdf, counts = latency_sdf.prepare(os.path.join(outdir, "sdf"), cells, MACRO_MODELS, top_netlist,
                                                   partition_netlist, *sys.argv[5:8], "SS")
        print(f"latency: the netlist run has delays at SS, except {counts['wires'] - counts['wires_used']} "
              f"wire delays into pins that start no arc")
        netlist_table, problem = simulate("netlist", outdir, sources,
                                          ["-gspecify", "-Tmax", f"-DHRB_SDF=\"{sdf}\"",
                                           f"-DHRB_CLOCK_SHIFT={counts['arrival_ps'] / 1000:.3f}"], timed=True)
    else:
        print("latency: the netlist run has no delays annotated (zero-delay cell models)")
        netlist_table, problem = simulate("netlist", outdir, [cells] + MACRO_MODELS + [partition_netlist, top_netlist])
    netlist_table = netlist_table or {}
    if netlist_table:
        print_table("final netlists", netlist_table)
    figures = sorted(set(netlist_table.values()))
    print(f"FIGURE hit_latency_netlist_min_cycles {figures[0] if figures else -1}")
    print(f"FIGURE hit_latency_netlist_max_cycles {figures[-1] if figures else -1}")
    problems = [problem] if problem else []
    wrong = sorted(key for key, value in netlist_table.items() if value != rtl_table[key])
    if wrong:
        banks = sorted({bank for bank, _ in wrong})
        problems.append(f"{len(wrong)} of {BANKS * LANES} lookups differ from the RTL's {SPEC_LATENCY} cycles, "
                        f"in banks {' '.join(str(bank) for bank in banks)}")
    if problems:
        print(f"{check}: FAIL, {'; '.join(problems)}")
        sys.exit(1)
    print(f"{check}: PASS, every bank answers every lane in {SPEC_LATENCY} cycles, as the RTL does "
          f"(hit_latency_netlist_max_cycles {SPEC_LATENCY})")


if __name__ == "__main__":
    main()
