#!/usr/bin/env python3
"""Floorplan and scan check of a placed level.

    check_floorplan.py LEVEL FLOORPLAN.odb PLACED.odb CONFIG.mk   read the layout, then judge it
    check_floorplan.py --facts FACTS.json                        judge facts written earlier
"""

import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

# Targets of the specification
UTILIZATION = (52.0, 55.0)
PARTITION_ASPECT = (1.5, 2.0)
DIE_ASPECT_MAX = 1.2
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 1000
MACRO_EDGE_GAP_UM = 2.0
MACRO_HALO_UM = 0.5
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

LEVELS = {
    "hrb_bank": {
        "top_layer": "M5",
        "supply_layers": ["M1", "M2", "M3", "M4", "M5"],
        "sides": [
            ("west", ["req_*", "credit*"]),
            ("south", ["rsp_*"]),
            ("east", ["maint_*", "ret_*"]),
            ("north", ["clk", "rst_n", "wake", "bank_id*", "bank_ready", "scan_*"]),
        ],
        "orientations": {
            "fakeram_256x128": ["MY", "R0"],
            "fakeram7_64x256": ["R0"],
            "fakeregfile_64x64": ["MY"],
        },
    },
    "hrb_top": {
        "top_layer": "M7",
        "supply_layers": LAYERS,
        "sides": [
            ("west", ["lane_*"]),
            ("south", ["rsp_*"]),
            ("east", ["miss_*", "fill_*"]),
            ("north", ["ahb_*", "clk", "rst_n", "hclk", "hresetn", "scan_*"]),
        ],
        "orientations": {
            "hrb_bank": ["R0"],
        },
    },
}


def extract(level, floorplan_odb, placed_odb, config):
    """Read both databases in OpenROAD and return the facts the check needs."""
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "facts.json")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_facts.py")
        command = ["openroad", "-python", "-exit", "-no_splash", script,
                   level, floorplan_odb, placed_odb, out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.stdout.write(result.stdout + result.stderr)
            raise SystemExit("error: could not read the layout")
        with open(out) as handle:
            facts = json.load(handle)
    facts["config"] = read_config(config)
    return facts


def read_config(path):
    """Take the plain assignments of an ORFS config.mk."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def side_of(pin, die):
    x0, y0, x1, y1 = die
    px0, py0, px1, py1 = pin
    distances = {"west": px0 - x0, "east": x1 - px1, "south": py0 - y0, "north": y1 - py1}
    return min(distances, key=distances.get)


def judge(facts):
    level = facts["level"]
    rules = LEVELS[level]
    failures = []
    passes = []

    def check(ok, text):
        (passes if ok else failures).append(text)

    # Utilization at the floorplan, standard cells and macros over the core
    if level == "hrb_bank":
        low, high = UTILIZATION
        utilization = facts["floorplan_utilization_pct"]
        check(low <= utilization <= high,
              f"starting utilization {utilization:.1f}% (target {low:g} to {high:g}%)")

    # Shapes
    x0, y0, x1, y1 = facts["die"]
    width, height = x1 - x0, y1 - y0
    if level == "hrb_bank":
        aspect = height / width
        low, high = PARTITION_ASPECT
        check(low - 0.01 <= aspect <= high + 0.01,
              f"partition {width:.2f} x {height:.2f} um, {aspect:.2f}:1 (target {low:g} to {high:g})")
    else:
        aspect = max(width, height) / min(width, height)
        check(aspect <= DIE_ASPECT_MAX,
              f"die {width:.2f} x {height:.2f} um, {aspect:.2f}:1 (at most {DIE_ASPECT_MAX:g})")

    # Macros: inside the core, off the pin edges, apart, oriented as planned
    cx0, cy0, cx1, cy1 = facts["core"]
    macros = facts["macros"]
    for macro in macros:
        mx0, my0, mx1, my1 = macro["box"]
        gap = min(mx0 - cx0, my0 - cy0, cx1 - mx1, cy1 - my1)
        if level == "hrb_bank":
            check(gap >= 0, f"macro {macro['name']} lies inside the core ({gap:.2f} um)")
            # A macro may stand at a core edge only where that edge has no pin beside it
            sides = {"west": (mx0 - cx0, 1, x0), "east": (cx1 - mx1, 1, x1),
                     "south": (my0 - cy0, 0, y0), "north": (cy1 - my1, 0, y1)}
            for side, (side_gap, along, edge) in sides.items():
                if side_gap >= MACRO_EDGE_GAP_UM:
                    continue
                low, high = (my0, my1) if along else (mx0, mx1)
                beside = []
                for name, box in facts["pins"].items():
                    if not box:
                        continue
                    on_edge = abs(box[0] - edge) < 0.5 or abs(box[2] - edge) < 0.5 if along else \
                        abs(box[1] - edge) < 0.5 or abs(box[3] - edge) < 0.5
                    position = (box[1] + box[3]) / 2 if along else (box[0] + box[2]) / 2
                    if on_edge and low <= position <= high:
                        beside.append(name)
                check(not beside, f"macro {macro['name']} stands {side_gap:.2f} um from the {side} core edge "
                      f"with {len(beside)} pins beside it {beside[:3]} (at least {MACRO_EDGE_GAP_UM:g} um where pins are)")
        else:
            check(gap >= 0, f"macro {macro['name']} lies inside the core ({gap:.2f} um)")
        allowed = rules["orientations"].get(macro["master"])
        check(allowed is not None and macro["orient"] in allowed,
              f"macro {macro['name']} ({macro['master']}) is {macro['orient']} (planned {allowed})")
        check(macro["status"] in ("FIRM", "LOCKED", "COVER"),
              f"macro {macro['name']} is fixed ({macro['status']})")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first["box"], second["box"]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check(not overlap, f"macros {first['name']} and {second['name']} do not overlap")
    if level == "hrb_bank":
        masters = {}
        for macro in macros:
            masters.setdefault(macro["master"], []).append(macro)
        rows = sorted(masters.get("fakeram_256x128", []), key=lambda m: m["box"][0])
        if len(rows) == 2:
            check(rows[0]["orient"] == "MY" and rows[1]["orient"] == "R0",
                  "the left row SRAM is mirrored and the right one is not, so both pins face the spine")
        else:
            check(False, f"two row SRAMs expected, found {len(rows)}")

    # Keep-outs: no standard cell within the halo of a macro
    check(facts["cells_in_macro_halo"] == 0,
          f"{facts['cells_in_macro_halo']} standard cells within {MACRO_HALO_UM:g} um of a macro")

    # Channels between partitions
    if level == "hrb_top":
        channels = facts.get("channels_um", [])
        check(len(channels) > 0, f"{len(channels)} channels measured between partitions")
        for channel in channels:
            check(channel <= CHANNEL_MAX_UM + 0.01,
                  f"channel of {channel:.2f} um between partitions (at most {CHANNEL_MAX_UM:g})")

    # Pin sides by interface
    wrong = []
    unplaced = []
    for name, box in facts["pins"].items():
        if box is None:
            unplaced.append(name)
            continue
        expected = None
        for side, patterns in rules["sides"]:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                expected = side
                break
        actual = side_of(box, facts["die"])
        if expected != actual:
            wrong.append(f"{name} on {actual}, planned {expected}")
    check(not unplaced, f"{len(unplaced)} pins unplaced {unplaced[:5]}")
    check(not wrong, f"{len(wrong)} pins off their planned edge {wrong[:5]}")

    # Routing layers
    config = facts["config"]
    top_layer = config.get("MAX_ROUTING_LAYER")
    check(top_layer == rules["top_layer"],
          f"MAX_ROUTING_LAYER {top_layer} (planned {rules['top_layer']})")
    for layer in facts["pin_layers"]:
        check(LAYERS.index(layer) <= LAYERS.index(rules["top_layer"]),
              f"signal pins on {layer}, within {rules['top_layer']}")
    for layer in facts["supply_layers"]:
        check(layer in rules["supply_layers"], f"supply wires on {layer}")
    if level == "hrb_top":
        check("M8" in facts["supply_layers"] and "M9" in facts["supply_layers"],
              "the power mesh uses M8 and M9")

    # Scan chains
    chains = facts["chains"]
    check(len(chains) > 0, f"{len(chains)} scan chains stitched")
    for chain in chains:
        check(chain["flops"] <= CHAIN_MAX_FLOPS,
              f"chain {chain['port']} holds {chain['flops']} flops (at most {CHAIN_MAX_FLOPS})")
        check(len(chain["clocks"]) == 1, f"chain {chain['port']} stays in one clock domain {chain['clocks']}")
        check(chain["complete"], f"chain {chain['port']} reaches its scan output")
    check(facts["unchained_scan_flops"] == 0,
          f"{facts['unchained_scan_flops']} scan flops outside every chain")
    excluded = config.get("HRB_SCAN_EXCLUDE", "").split()
    plain = [name for name in facts["plain_flops"]
             if not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    check(not plain, f"{len(plain)} flops without scan, synchronizers aside {plain[:5]}")

    for text in passes:
        print(f"pass  {text}")
    for text in failures:
        print(f"FAIL  {text}")
    print(f"{level}: {len(passes)} passed, {len(failures)} failed")
    return not failures


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--facts":
        with open(sys.argv[2]) as handle:
            facts = json.load(handle)
    elif len(sys.argv) == 5:
        level, floorplan_odb, placed_odb, config = sys.argv[1:]
        print(f"reading {floorplan_odb} and {placed_odb}")
        facts = extract(level, floorplan_odb, placed_odb, config)
        facts_file = os.path.join(os.path.dirname(placed_odb), "floorplan_facts.json")
        with open(facts_file, "w") as handle:
            json.dump(facts, handle, indent=1)
        print(f"wrote {facts_file}")
    else:
        raise SystemExit(__doc__)
    sys.exit(0 if judge(facts) else 1)


if __name__ == "__main__":
    main()
