#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's.

    check_idle_power.py OUTDIR CELLS.v TOP_NETLIST PARTITION_NETLIST TOP_PARASITICS_DIR PARTITION_PARASITICS_DIR FUNC.sdc
"""

import glob
import os
import re
import subprocess
import sys

from check_corners import corner_libs, run_session

LIMIT_PCT = 15.0
CORNER = "TT"
BENCH = ["tb/hrb_top_tb.sv", "tests/cases/checks_power_dump.sv"]
SCOPE = "checks_power_dump/bench/dut"
THREADS = os.environ.get("CHECK_THREADS", "4")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_idle_power.tcl")
FIGURES = ["workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns"]


INSTANCE = re.compile(r"^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)$")
CLOCK_NAME = re.compile(r"(^|/)(clk_|clkbuf|clkload|clkpad_|delaybuf|clk_pin_buffer)|_pad\d+$|u_icg|_leaf\d+$")
REGISTER_NAME = re.compile(r"\$_S?DFF|_reg\b|stage\d_n")


def breakdown(lines):
    """Sum the cells' power by unit and by kind: clock network, registers, logic."""
    table = {}
    for line in lines:
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(5)
        if re.search(r"/u_(row_lo|row_hi|remap|count)$", name):
            continue
        unit = name.split("/")[0] if "/" in name else "top"
        if re.match(r"^(gen_upper\.)?u_bank\d", unit):
            unit = "partitions"
        unit = re.sub(r"\[\d+\]", "[]", unit)
        kind = "clock" if CLOCK_NAME.search(name) else "registers" if REGISTER_NAME.search(name) else "logic"
        table[(unit, kind)] = table.get((unit, kind), 0.0) + float(match.group(4))
    return table


def simulate(binary, log, arguments):
    with open(log, "w") as handle:
        result = subprocess.run([binary, "+test=workload", "+verilator+rand+reset+2"] + arguments,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        return result.returncode, handle.read()


def plain(name):
    """An escaped name without the characters that the SAIF reader refuses."""
    return name.replace("/", "__").replace("[", "_").replace("]", "_")


def plain_copy(source, target, kind):
    """Copy a netlist or SPEF with its flattened names made plain.

    The final netlists name most cells unit/cell (gen_bank[0].u_rsp_station/_0547_),
    Verilator writes those names into the SAIF as they stand, and OpenSTA's
    SAIF reader takes no '/' in a name, escaped or not, so it stopped at the
    first one. Both the simulation and the power session read these copies.
    """
    if kind == "verilog":
        pattern = re.compile(r"\\(\S+)")
        rename = lambda match: "\\" + plain(match.group(1))
    else:
        pattern = re.compile(r"^(\*\d+ )(\S*(?:\\[\[.]|/)\S*)$")
        rename = lambda match: match.group(1) + plain(re.sub(r"\\([\[\]/])", r"\1", match.group(2)))
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(pattern.sub(rename, line))


def group_power(lines):
    """Total and macro power in watts from report_power."""
    groups = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                pass
    return groups


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    outdir, cells, top_netlist, partition_netlist, top_parasitics, partition_parasitics, sdc = sys.argv[1:]
    os.makedirs(outdir, exist_ok=True)

    # Every input must exist before anything is simulated
    top_spef = os.path.join(top_parasitics, f"{CORNER}.spef")
    partition_spef = os.path.join(partition_parasitics, f"{CORNER}.spef")
    missing = [path for path in [cells, top_netlist, partition_netlist, top_spef, partition_spef, sdc] + BENCH
               if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"power: missing {path}")
        print(f"check-idle-power: FAIL, the final netlists and parasitics of both levels are needed "
              f"({len(missing)} inputs missing)")
        sys.exit(1)

    # Make the flattened names plain in copies of both levels' views
    print("power: writing the netlists and parasitics with plain names")
    plain_files = {}
    for path, kind in ((top_netlist, "verilog"), (partition_netlist, "verilog"), (top_spef, "spef"),
                       (partition_spef, "spef")):
        level = "top" if path in (top_netlist, top_spef) else "partition"
        plain_files[path] = os.path.join(outdir, f"{level}_plain{os.path.splitext(path)[1]}")
        plain_copy(path, plain_files[path], kind)
    top_netlist, partition_netlist = plain_files[top_netlist], plain_files[partition_netlist]
    top_spef, partition_spef = plain_files[top_spef], plain_files[partition_spef]

    # Build the bench on the final netlists
    obj = os.path.join(outdir, "obj")
    sources = [cells] + sorted(glob.glob("rtl/models/*.sv")) + [partition_netlist, top_netlist] + BENCH
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--trace-saif", "--output-split-cfuncs", "5000",
               "--output-split-ctrace", "5000", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--Mdir", obj, "--top-module", "checks_power_dump"] + sources
    print("power: building the bench on the netlists")
    with open(os.path.join(outdir, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=7200).returncode != 0:
            raise SystemExit(f"check-idle-power: FAIL, Verilator build failed, see {outdir}/build.log")
    binary = os.path.join(obj, "Vchecks_power_dump")

    # Find the windows in a plain workload run
    print("power: running the workload to find its windows")
    code, text = simulate(binary, os.path.join(outdir, "workload.log"), [])
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)", text, re.M))
    if code != 0 or "BENCH PASS" not in text or any(name not in figures for name in FIGURES):
        raise SystemExit(f"check-idle-power: FAIL, the workload run did not pass with its windows, "
                         f"see {outdir}/workload.log")

    # Dump each window, then time its power
    power = {}
    tables = {}
    for window in ("workload", "idle"):
        start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
        saif = os.path.join(outdir, f"{window}.saif")
        print(f"power: dumping the {window} window, {start} to {end} ns")
        code, text = simulate(binary, os.path.join(outdir, f"{window}_dump.log"),
                              [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={saif}"])
        if code != 0 or not os.path.exists(saif):
            raise SystemExit(f"check-idle-power: FAIL, no activity for the {window} window")
        environment = {"HRB_LIBS": " ".join(corner_libs(CORNER)), "HRB_TOP_NETLIST": top_netlist,
                       "HRB_PARTITION_NETLIST": partition_netlist, "HRB_TOP_SPEF": top_spef,
                       "HRB_PARTITION_SPEF": partition_spef, "HRB_SDC": sdc, "HRB_SCOPE": SCOPE, "HRB_SAIF": saif}
        ok, lines = run_session(["sta", "-no_splash", "-exit", SCRIPT], environment,
                                os.path.join(outdir, f"{window}_power.log"), 3600)
        groups = group_power(lines)
        if not ok or "Total" not in groups:
            raise SystemExit(f"check-idle-power: FAIL, no power report for the {window} window")
        power[window] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        tables[window] = breakdown(lines)
        print(f"power: {window} standard cells {power[window] * 1e3:.3f} mW "
              f"(total {groups['Total'] * 1e3:.3f} mW, macros {groups.get('Macro', 0.0) * 1e3:.3f} mW)")

    # Standard-cell power by unit and kind in both windows, macros left out
    idle, workload = tables["idle"], tables["workload"]
    print(f"{'unit':<24} {'kind':<10} {'idle mW':>8} {'workload mW':>11}")
    for key in sorted(set(idle) | set(workload), key=lambda key: -idle.get(key, 0.0)):
        print(f"{key[0]:<24} {key[1]:<10} {idle.get(key, 0.0) * 1e3:>8.3f} {workload.get(key, 0.0) * 1e3:>11.3f}")

    percent = 100.0 * power["idle"] / power["workload"]
    print(f"FIGURE idle_power_pct {percent:.2f}")
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    print(f"check-idle-power: {verdict}, idle_power_pct {percent:.2f} (at most {LIMIT_PCT:g})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
