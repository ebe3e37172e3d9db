#!/usr/bin/env python3
"""Scan shift check of one level.

    check_scan.py LEVEL OUTDIR CELLS.v LEVEL_NETLIST.v [PARTITION_NETLIST.v ...]
"""

import glob
import json
import os
import random
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
MACRO_MODELS = sorted(glob.glob("rtl/models/*.sv"))
MAX_FLOPS = int(os.environ.get("CHECK_SCAN_MAX_FLOPS", "1000"))
THREADS = os.environ.get("CHECK_THREADS", "4")
HELD_HIGH = {"rst_n", "hresetn", "scan_en", "scan_mode"}
SHIFT_HALF_NS = 5

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


def netlist_json(netlist, blackboxes, out):
    """Read a netlist in Yosys, cells and partitions as black boxes, and write it flat as JSON."""
    libs = []
    for group in ["SEQ", "SIMPLE", "INVBUF", "AO", "OA"]:
        for vt in ["LVT", "SLVT"]:
            libs += sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))[:1]
    script = "".join(f"read_liberty -lib {path}; " for path in libs)
    script += "".join(f"read_verilog -sv -lib {path}; " for path in MACRO_MODELS + blackboxes)
    script += f"read_verilog {netlist}; hierarchy -auto-top; flatten; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"error: yosys could not read {netlist}")
    with open(out) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"error: no single top module in {netlist}")
    return tops[0]


class Level:
    """Connectivity of one flat level."""

    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))

    def kind(self, cell):
        return self.cells[cell]["type"]

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def clock_root(self, bit):
        """Follow a clock pin back through buffers, inverters and clock gates to a port."""
        for _ in range(256):
            if isinstance(bit, str):
                return f"constant {bit}"
            source = self.driver.get(bit)
            if source is None:
                return "undriven"
            cell, pin, index = source
            if cell == "port":
                return pin
            kind = self.kind(cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                bit = self.pin_bit(cell, "A")
            elif CLOCK_GATE.match(kind):
                bit = self.pin_bit(cell, "CLK")
            else:
                return f"{kind} {cell}"
        return "too deep"

    def chain_ends(self, bit, inversions=0, depth=0):
        """Scan inputs, partition scan pins and scan outputs reached from a net through buffers."""
        ends = []
        if isinstance(bit, str) or depth > 64:
            return ends
        for cell, pin, index in self.loads.get(bit, []):
            if cell == "port":
                if pin == "scan_out":
                    ends.append(("out", index, inversions))
                continue
            kind = self.kind(cell)
            if SCAN_FLOP.match(kind) and pin == "SI":
                ends.append(("flop", cell, inversions))
            elif pin == "scan_in" and "scan_out" in self.cells[cell]["connections"]:
                ends.append(("partition", (cell, index), inversions))
            elif pin == "A" and BUFFER.match(kind):
                ends += self.chain_ends(self.pin_bit(cell, "Y"), inversions, depth + 1)
            elif pin == "A" and INVERTER.match(kind):
                ends += self.chain_ends(self.pin_bit(cell, "Y"), inversions + 1, depth + 1)
        return ends

    def trace(self, index, partitions):
        """Walk chain INDEX from its scan input to its scan output."""
        chain = {"index": index, "flops": 0, "inversions": 0, "clocks": set(), "end": None, "error": None}
        bit = self.ports["scan_in"]["bits"][index]
        for _ in range(1000000):
            ends = self.chain_ends(bit)
            if len(ends) != 1:
                chain["error"] = "reaches neither a scan flop nor scan_out" if not ends else f"branches to {len(ends)} places"
                return chain
            what, where, inversions = ends[0]
            chain["inversions"] += inversions
            if what == "out":
                chain["end"] = where
                return chain
            if what == "flop":
                chain["flops"] += 1
                chain["inversions"] += 1
                chain["clocks"].add(self.clock_root(self.pin_bit(where, "CLK")))
                bit = self.pin_bit(where, "QN")
                continue
            cell, pin_index = where
            inner = partitions.get(self.kind(cell))
            if inner is None:
                chain["error"] = f"enters {self.kind(cell)} {cell}, whose netlist was not given"
                return chain
            part = inner[pin_index]
            if part["error"] or part["end"] != pin_index:
                chain["error"] = f"broken inside {cell}: {part['error'] or 'ends on another output'}"
                return chain
            chain["flops"] += part["flops"]
            chain["inversions"] += part["inversions"]
            for root in part["clocks"]:
                outer = self.pin_bit(cell, root) if root in self.cells[cell]["connections"] else None
                chain["clocks"].add(self.clock_root(outer) if outer is not None else f"{cell}/{root}")
            bit = self.pin_bit(cell, "scan_out", pin_index)
        chain["error"] = "does not end"
        return chain


def trace_level(netlist, blackboxes, out, partitions):
    level = Level(netlist_json(netlist, blackboxes, out))
    if "scan_in" not in level.ports or "scan_out" not in level.ports:
        raise SystemExit(f"error: {netlist} has no scan_in and scan_out ports")
    count = len(level.ports["scan_in"]["bits"])
    return level, [level.trace(i, partitions) for i in range(count)]


def patterns(chains, cycles):
    """A walking one, an alternating run and a random run, for each chain."""
    longest = max(chain["flops"] for chain in chains)
    run = longest + 8
    stimulus = []
    for chain in chains:
        k = chain["index"]
        generator = random.Random(1000 + k)
        bits = [0] * run
        bits[2 + k % 5] = 1
        bits += [(t + k) % 2 for t in range(run)]
        bits += [generator.randint(0, 1) for _ in range(cycles - 2 * run)]
        stimulus.append(bits)
    return stimulus


def write_bench(level, name, count, cycles, path, memory):
    lines = ["// Generated by scripts/check_scan.py", "", "`timescale 1ns/1ps", "",
             "module checks_scan_tb;", ""]
    clocks = []
    for port, info in level.ports.items():
        width = len(info["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if info["direction"] == "input" and port in ("clk", "hclk"):
            clocks.append(port)
            lines.append(f"  logic {port} = 1'b0;")
        elif info["direction"] == "input":
            value = "'1" if port in HELD_HIGH else "'0"
            lines.append(f"  logic {vector}{port} = {value};")
        else:
            lines.append(f"  logic {vector}{port};")
    lines += [
        "",
        f"  logic [{count - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer t;",
        "",
        f"  {name} dut (.*);",
        "",
    ]
    if not clocks:
        return clocks
    for clock in clocks:
        lines.append(f"  always #{SHIFT_HALF_NS} {clock} = ~{clock};")
    first = clocks[0]
    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{memory}\", stimulus);",
        f"    $display(\"scan: shifting {cycles} cycles into {count} chains\");",
        f"    for (t = 0; t < {cycles}; t = t + 1) begin",
        f"      @(negedge {first});",
        "      $display(\"out %0d %b\", t, scan_out);",
        "      scan_in = stimulus[t];",
        "    end",
        "    $display(\"scan: done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return clocks


def simulate(name, outdir, sources, bench):
    obj = os.path.join(outdir, "obj")
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--Mdir", obj, "--top-module", "checks_scan_tb"] + sources + [bench]
    print(f"scan: building {name} in Verilator")
    with open(os.path.join(outdir, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise SystemExit(f"error: Verilator build failed, see {outdir}/build.log")
    print("scan: running the shift")
    with open(os.path.join(outdir, "sim.log"), "w") as log:
        result = subprocess.run([os.path.join(obj, "Vchecks_scan_tb"), "+verilator+rand+reset+2",
                                 "+verilator+seed+7"], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise SystemExit(f"error: the shift simulation failed, see {outdir}/sim.log")
    outputs = {}
    with open(os.path.join(outdir, "sim.log")) as log:
        for line in log:
            match = re.match(r"out (\d+) ([01xz]+)$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2)[::-1]
    return outputs


def flushes(sent, seen, lag, inverted):
    span = range(lag, len(sent))
    return len(span) > 0 and all(seen[t] == str(sent[t - lag] ^ inverted) for t in span)


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    name, outdir, cells, netlist = sys.argv[1:5]
    partition_netlists = sys.argv[5:]
    os.makedirs(outdir, exist_ok=True)
    for path in [cells, netlist] + partition_netlists:
        if not os.path.exists(path):
            raise SystemExit(f"check-scan {name}: FAIL, {path} does not exist")

    # Trace the chains of each partition, then of the level
    partitions = {}
    for path in partition_netlists:
        print(f"scan: tracing the chains of {path}")
        level, chains = trace_level(path, [], os.path.join(outdir, os.path.basename(path) + ".json"), {})
        module = re.search(r"^module\s+(\w+)", open(path).read(), re.M).group(1)
        partitions[module] = chains
    print(f"scan: tracing the chains of {netlist}")
    level, chains = trace_level(netlist, partition_netlists, os.path.join(outdir, "level.json"), partitions)

    # Shift every chain at once
    count = len(chains)
    longest = max(chain["flops"] for chain in chains)
    if longest == 0:
        print("FIGURE scan_chain_max_flops 0")
        raise SystemExit(f"check-scan {name}: FAIL, no chain of {count} is stitched")
    cycles = 2 * (longest + 8) + 64
    stimulus = patterns(chains, cycles)
    memory = os.path.join(outdir, "stimulus.mem")
    with open(memory, "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(stimulus[k][t]) for k in reversed(range(count))) + "\n")
    bench = os.path.join(outdir, "checks_scan_tb.sv")
    clocks = write_bench(level, name, count, cycles, bench, memory)
    if not clocks:
        raise SystemExit(f"check-scan {name}: FAIL, no clock port found")
    sources = [cells] + MACRO_MODELS + partition_netlists + [netlist]
    outputs = simulate(name, outdir, sources, bench)
    if len(outputs) != cycles:
        raise SystemExit(f"check-scan {name}: FAIL, the simulation gave {len(outputs)} of {cycles} cycles")

    # Judge each chain
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'inv':>4}  clock        result")
    for chain in chains:
        k = chain["index"]
        seen = [outputs[t][k] for t in range(cycles)]
        inverted = chain["inversions"] % 2
        problems = []
        if chain["error"] and chain["flops"] == 0:
            problems.append("not stitched, scan_in reaches no scan flop")
        elif chain["error"]:
            problems.append(chain["error"])
        elif chain["end"] != k:
            problems.append(f"ends on scan_out[{chain['end']}]")
        if chain["flops"] > MAX_FLOPS:
            problems.append(f"longer than {MAX_FLOPS} flops")
        if chain["flops"] and len(chain["clocks"]) != 1 or not all(c in level.ports for c in chain["clocks"]):
            problems.append(f"clock domains {sorted(chain['clocks'])}")
        if not flushes(stimulus[k], seen, chain["flops"], inverted):
            found = [(lag, inv) for lag in range(cycles - 32) for inv in (0, 1)
                     if flushes(stimulus[k], seen, lag, inv)]
            if found:
                problems.append(f"does not flush after {chain['flops']} cycles, but after {found[0][0]}"
                                f"{' inverted' if found[0][1] else ''}")
            else:
                problems.append("does not flush")
        clock = ",".join(sorted(chain["clocks"])) or "-"
        result = "flushes" if not problems else "; ".join(problems)
        print(f"{k:>5} {chain['flops']:>6} {inverted:>4}  {clock:<12} {result}")
        failures += bool(problems)

    print(f"FIGURE scan_chain_max_flops {longest}")
    if failures:
        print(f"check-scan {name}: FAIL, {failures} of {count} chains, longest {longest} flops")
        sys.exit(1)
    print(f"check-scan {name}: PASS, {count} chains flush, longest {longest} flops (scan_chain_max_flops)")


if __name__ == "__main__":
    main()
