# Floorplan facts of a level, read in OpenROAD for check_floorplan.py

import json
import re
import sys

import odb

level, floorplan_odb, placed_odb, out = sys.argv[1:5]


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db.getChip().getBlock()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def is_macro(inst):
    return inst.getMaster().isBlock()


facts = {"level": level}

# Utilization at the floorplan, standard cells and macros over the core
block = load(floorplan_odb)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy()
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
facts["floorplan_utilization_pct"] = 100.0 * cell_area / core_area

# The placed level
block = load(placed_odb)
dbu = block.getDbUnitsPerMicron()
facts["die"] = box_um(block.getDieArea(), dbu)
facts["core"] = box_um(block.getCoreArea(), dbu)

macros = [i for i in block.getInsts() if is_macro(i)]
facts["macros"] = [
    {"name": m.getName(), "master": m.getMaster().getName(), "box": box_um(m.getBBox(), dbu),
     "orient": m.getOrient(), "status": m.getPlacementStatus()}
    for m in macros
]

# Standard cells inside the halo of a macro
halo = int(0.5 * dbu)
boxes = []
for m in macros:
    b = m.getBBox()
    boxes.append((b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo))
inside = 0
for inst in block.getInsts():
    if is_macro(inst) or not inst.isPlaced():
        continue
    b = inst.getBBox()
    for x0, y0, x1, y1 in boxes:
        if b.xMin() < x1 and x0 < b.xMax() and b.yMin() < y1 and y0 < b.yMax():
            inside += 1
            break
facts["cells_in_macro_halo"] = inside

# Channels between neighbouring partitions
channels = []
partitions = [m.getBBox() for m in macros if m.getMaster().getName() == "hrb_bank"]
for a in partitions:
    right = [b.xMin() - a.xMax() for b in partitions
             if b.xMin() >= a.xMax() and b.yMin() < a.yMax() and a.yMin() < b.yMax()]
    above = [b.yMin() - a.yMax() for b in partitions
             if b.yMin() >= a.yMax() and b.xMin() < a.xMax() and a.xMin() < b.xMax()]
    for gaps in (right, above):
        if gaps:
            channels.append(min(gaps) / dbu)
facts["channels_um"] = channels

# Pins and their layers
pins = {}
pin_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    placed = [p for p in bterm.getBPins() if p.getPlacementStatus() != "NONE"]
    pins[bterm.getName()] = box_um(placed[0].getBBox(), dbu) if placed else None
    for pin in placed:
        for shape in pin.getBoxes():
            pin_layers.add(shape.getTechLayer().getName())
facts["pins"] = pins
facts["pin_layers"] = sorted(pin_layers)

# Layers of the supply wires
supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and not shape.isVia():
                supply_layers.add(layer.getName())
facts["supply_layers"] = sorted(supply_layers)


# Scan chains, walked from each scan input through buffers
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def loads_through_buffers(net, depth=0):
    found = []
    if net is None or depth > 32:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if re.match(r"(BUF|HB)", name):
            found += loads_through_buffers(inst.findITerm("Y").getNet(), depth + 1)
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        found.append(bterm)
    return found


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


chains = []
chained = set()
for bterm in block.getBTerms():
    match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
    if not match:
        continue
    index = match.group(1)
    flops = 0
    clocks = set()
    complete = False
    net = bterm.getNet()
    seen = set()
    while net is not None:
        loads = loads_through_buffers(net)
        next_flop = None
        for load in loads:
            if isinstance(load, odb.dbBTerm):
                if load.getName() == f"scan_out[{index}]":
                    complete = True
            elif load.getMTerm().getName() == "SI" and is_scan_flop(load.getInst()):
                next_flop = load.getInst()
        if next_flop is None or next_flop.getName() in seen:
            break
        seen.add(next_flop.getName())
        flops += 1
        clocks.add(clock_root(next_flop.findITerm("CLK")))
        net = next_flop.findITerm("QN").getNet()
    if flops == 0 and not complete:
        continue
    chained |= seen
    chains.append({"port": f"scan_in[{index}]", "flops": flops,
                   "clocks": sorted(str(c) for c in clocks), "complete": complete})
facts["chains"] = chains

scan_flops = [i for i in block.getInsts() if is_scan_flop(i)]
facts["unchained_scan_flops"] = sum(1 for i in scan_flops if i.getName() not in chained)
facts["plain_flops"] = [i.getName() for i in block.getInsts() if re.match(r"DFF[HL]Q", i.getMaster().getName())][:500]
facts["async_flops"] = sum(1 for i in block.getInsts() if re.match(r"(DFFASR|ASYNC)", i.getMaster().getName()))

with open(out, "w") as handle:
    json.dump(facts, handle, indent=1)
