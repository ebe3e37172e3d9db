"""Delays of both final netlists in a form that Icarus 13 can annotate."""

import json
import os
import re

from check_corners import corner_libs, run_session

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_latency_sdf.tcl")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")
ENTRY = re.compile(r"\(COND [^\n]*\n\s*\(IOPATH[^\n]*\)\)|\(IOPATH[^\n]*\)")
WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")
TRIPLE = re.compile(r"\(([^()]*)\)")


def plain(name):
    """A flattened name without the characters that Icarus takes as hierarchy."""
    return name.replace("/", "__").replace("[", "_").replace("]", "_").replace(".", "_")


def plain_copy(source, target, kind):
    """Copy a netlist or SPEF with every escaped name made plain, and return how many names there were."""
    names = set()

    def verilog_name(match):
        names.add(match.group(1))
        return "\\" + plain(match.group(1))

    def spef_name(match):
        name = re.sub(r"\\(.)", r"\1", match.group(2))
        names.add(name)
        return match.group(1) + re.sub(r"([^A-Za-z0-9_])", r"\\\1", plain(name))

    if kind == "verilog":
        pattern, rename = re.compile(r"\\(\S+)"), verilog_name
    else:
        pattern, rename = re.compile(r"^(\*\d+ )(\S*(?:\\|/)\S*)$"), spef_name
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(pattern.sub(rename, line))
    if len({plain(name) for name in names}) != len(names):
        raise SystemExit(f"error: two names of {source} become one plain name")
    return len(names)


def numbers(value):
    return [float(part) if part else 0.0 for part in value.split(":")]


def worst(first, second):
    return [":".join(f"{max(a, b):.3f}" for a, b in zip(numbers(x), numbers(y))) for x, y in zip(first, second)]


def reduce_sdf(source, target):
    """Rewrite the SDF for Icarus and return the arcs of each cell type and the counts.

    Icarus drops the whole file on a COND expression or a bit-selected port in
    an IOPATH, cannot insert a wire delay across the partition boundary, and
    loads wire delays too slowly for 440,000 of them. Each wire delay is
    therefore added to every arc that starts at the wire's load pin, each pin
    pair keeps its unconditional arc or else its largest conditional one, and
    a bus keeps its largest arc.
    """
    with open(source) as handle:
        blocks = handle.read().split("\n (CELL\n")
    head, blocks = blocks[0], blocks[1:]
    counts = dict(cells=0, wires=0, wires_used=0, conditional=0, conditional_only=0)

    # Collect the wire delays by load pin
    wires = {}
    for block in blocks:
        if "(INTERCONNECT" not in block:
            continue
        for match in WIRE.finditer(block):
            values = [numbers(value) for value in TRIPLE.findall(match.group(3))]
            instance, _, pin = match.group(2).rpartition(".")
            wires[(instance, pin)] = (min(v[0] for v in values), max(v[-1] for v in values))
    counts["wires"] = len(wires)

    kept = []
    arcs = {}
    used = set()
    for block in blocks:
        if "(IOPATH" not in block:
            continue
        header = re.search(r"\(CELLTYPE \"([^\"]+)\"\)\s*\(INSTANCE ([^)]*)\)", block)
        cell_type, instance = header.group(1), header.group(2)

        # Merge the arcs of each pin pair
        plain_arcs, conditional = {}, {}
        for match in ENTRY.finditer(block):
            path = IOPATH.search(match.group(0))
            pair = (path.group(1), re.sub(r"\[\d+\]$", "", path.group(2)))
            values = TRIPLE.findall(path.group(3))
            table = conditional if match.group(0).startswith("(COND") else plain_arcs
            table[pair] = worst(table[pair], values) if pair in table else values
        counts["conditional"] += sum(1 for match in ENTRY.finditer(block) if match.group(0).startswith("(COND"))
        for pair, values in conditional.items():
            if pair not in plain_arcs:
                plain_arcs[pair] = values
                counts["conditional_only"] += 1

        # Add the wire into each arc's input pin
        lines = []
        for (source_pin, sink_pin), values in plain_arcs.items():
            early, late = wires.get((instance, source_pin), (0.0, 0.0))
            if (instance, source_pin) in wires:
                used.add((instance, source_pin))
            folded = []
            for value in values:
                parts = numbers(value)
                parts = [parts[0] + early] + [part + late for part in parts[1:]]
                folded.append(":".join(f"{part:.3f}" for part in parts))
            lines.append(f"    (IOPATH {source_pin} {sink_pin} " + " ".join(f"({v})" for v in folded) + ")")
        arcs.setdefault(cell_type, set()).update(plain_arcs)
        kept.append(f"  (CELLTYPE \"{cell_type}\")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n"
                    + "\n".join(lines) + "\n   )\n  )\n )")
        counts["cells"] += 1

    counts["wires_used"] = len(used)
    with open(target, "w") as handle:
        handle.write(head + "\n (CELL\n" + "\n (CELL\n".join(kept) + "\n)\n")
    return {name: sorted(pairs) for name, pairs in arcs.items()}, counts


def timed_models(target, arcs, sources):
    """Write the cell and macro models at 1 ps with one specify path per arc."""
    text = "".join(open(path).read() + "\n" for path in sources)
    parts = re.split(r"(?m)^endmodule\s*$", text)
    out = ["`timescale 1ps/1ps\n"]
    for part in parts[:-1]:
        match = re.search(r"(?m)^\s*module\s+(\w+)", part)
        paths = arcs.get(match.group(1), []) if match else []
        if paths:
            part += "  specify\n" + "".join(f"    ({a} *> {b}) = 0;\n" for a, b in paths) + "  endspecify\n"
        out.append(part + "endmodule\n")
    out.append(parts[-1])
    with open(target, "w") as handle:
        handle.write("".join(out))


def prepare(outdir, cells, macro_models, top_netlist, partition_netlist, top_parasitics, partition_parasitics,
            sdc, corner):
    """Write plain netlists, the reduced SDF and timed models, and return their paths and counts."""
    os.makedirs(outdir, exist_ok=True)
    top_spef = os.path.join(top_parasitics, f"{corner}.spef")
    partition_spef = os.path.join(partition_parasitics, f"{corner}.spef")
    for path in (top_spef, partition_spef, sdc):
        if not os.path.exists(path):
            raise SystemExit(f"check-latency-sdf: FAIL, {path} does not exist")

    # Make the flattened names plain in both levels' views
    print("latency: writing the netlists and parasitics with plain names")
    plain_files = {}
    for path, kind, name in ((top_netlist, "verilog", "top.v"), (partition_netlist, "verilog", "partition.v"),
                             (top_spef, "spef", "top.spef"), (partition_spef, "spef", "partition.spef")):
        plain_files[name] = os.path.join(outdir, name)
        plain_copy(path, plain_files[name], kind)

    # Write the SDF of both levels in OpenSTA
    print(f"latency: writing the SDF at {corner} in OpenSTA")
    full_sdf = os.path.join(outdir, f"design_{corner}.sdf")
    environment = {"HRB_LIBS": " ".join(corner_libs(corner)), "HRB_TOP_NETLIST": plain_files["top.v"],
                   "HRB_PARTITION_NETLIST": plain_files["partition.v"], "HRB_TOP_SPEF": plain_files["top.spef"],
                   "HRB_PARTITION_SPEF": plain_files["partition.spef"], "HRB_SDC": sdc, "HRB_SDF": full_sdf}
    ok, lines = run_session(["sta", "-no_splash", "-exit", SCRIPT], environment,
                            os.path.join(outdir, "sdf.log"), 3600)
    arrival = [re.match(r"sdf: port registers (\d+) clock arrival mean_ps (\S+)", line) for line in lines]
    arrival = [match for match in arrival if match]
    if not ok or not os.path.exists(full_sdf) or not arrival:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise SystemExit(f"check-latency-sdf: FAIL, no SDF written: {errors[0] if errors else 'see sdf.log'}")
    print(f"latency: mean clock arrival {float(arrival[0].group(2)):.1f} ps at {arrival[0].group(1)} "
          f"lane and response port registers")

    # Rewrite it for Icarus and give the models their paths
    print("latency: rewriting the SDF for Icarus")
    sdf = os.path.join(outdir, f"icarus_{corner}.sdf")
    arcs, counts = reduce_sdf(full_sdf, sdf)
    models = os.path.join(outdir, "timed_models.v")
    timed_models(models, arcs, [cells] + macro_models)
    with open(os.path.join(outdir, "arcs.json"), "w") as handle:
        json.dump(arcs, handle, indent=0)
    print(f"latency: {counts['cells']} cells with arcs, {counts['wires']} wire delays of which "
          f"{counts['wires_used']} start an arc, {counts['conditional']} conditional arcs merged "
          f"({counts['conditional_only']} pin pairs had no other)")
    counts["arrival_ps"] = float(arrival[0].group(2))
    return [models, plain_files["partition.v"], plain_files["top.v"]], sdf, counts
