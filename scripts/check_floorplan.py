"""Holds a placed dfs_detector database to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py PLACED.odb SCAN_CHAINS.txt
The starting utilization is read from scan.odb beside the placed database, which is the netlist
after scan replacement and before any placement buffers.
"""
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("chains")
parser.add_argument("--start", help="database after scan replacement (default: scan.odb beside PLACED)")
parser.add_argument("--outline", default=os.environ.get("OUTLINE_FILE", "flow/outline.tcl"))
parser.add_argument("--revision", default="base")
parser.add_argument("--compare", help="database of the other revision, whose kept pins must match")
arguments = parser.parse_args()

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# Flow settings and outline, read by the same Tcl the flow uses
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/settings.tcl")
design.evalTclString(f"source {arguments.outline}")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def entry(name, key):
    return float(design.evalTclString(f"dict get ${name} {key}"))


target_utilization = entry("utilization", arguments.revision)
core_margin = number("core_margin")
east_keepout = number("east_keepout")
macro_halo = number("macro_halo")
min_channel = number("min_channel")
short_top = 2 * core_margin + entry("core_height", "short")
kept_pin_top = short_top - number("north_strip_margin")
chains_clk = int(number("chains_clk"))
chains_pclk = int(number("chains_pclk"))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(arguments.placed)
start_path = arguments.start or os.path.join(os.path.dirname(arguments.placed), "scan.odb")
start = load(start_path)
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
core_width, core_height = core[2] - core[0], core[3] - core[1]

# Outline: the flow's numbers, about 2:1 in the base revision, and the short one only lower
planned = (number("core_width"), entry("core_height", arguments.revision))
aspect = core_width / core_height
shape_ok = 1.8 <= aspect <= 2.2 if arguments.revision == "base" else core_height < entry("core_height", "base")
check("outline", shape_ok and abs(core[0] - core_margin) < 1e-3 and abs(core[1] - core_margin) < 1e-3
      and abs(core_width - planned[0]) < 0.06 and abs(core_height - planned[1]) < 0.06,
      f"core {core_width:.3f} x {core_height:.3f} um at ({core[0]:.3f}, {core[1]:.3f}), aspect {aspect:.2f},"
      f" planned {planned[0]:.3f} x {planned[1]:.3f} um")
cell_area = macro_area = 0.0
for inst in start.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif master.getType() != "CORE_WELLTAP":
        cell_area += area
utilization = (cell_area + macro_area) / (core_width * core_height)
# The outline was sized at RTL freeze for the target and stays fixed since. A later netlist may come
# out smaller (constant registers removed in synthesis), but one that grows past the band crowds
# the plan and fails.
check("starting utilization", utilization - target_utilization <= 0.005,
      f"{100 * utilization:.2f}% ({cell_area:.1f} um2 cells after scan replacement, {macro_area:.1f} um2 macros),"
      f" outline sized at RTL freeze for {100 * target_utilization:.1f}%, at most +0.5")

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check("macro count", len(macros) == 15, f"{len(macros)} macros")
boxes = {inst.getName(): box_um(inst.getBBox()) for inst in macros}


def overlaps(a, b, gap=0.0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


problems = []
for inst in macros:
    name, box = inst.getName(), boxes[inst.getName()]
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is {inst.getPlacementStatus()}")
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        problems.append(f"{name} lies outside the core")
    if box[2] > core[2] - east_keepout + 1e-6:
        problems.append(f"{name} ends {core[2] - box[2]:.2f} um from the east edge")
    if abs(core[3] - box[3]) > 0.1 and abs(box[1] - core[1]) > 0.1:
        problems.append(f"{name} is not flush with the north or south core edge")
check("macro keep-outs", not problems, "; ".join(problems) or f"all inside the core, {east_keepout:.0f} um clear of the east edge, flush north or south")

# Halos: no two macros within two halos, no standard cell within a halo
problems = []
names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        if overlaps(boxes[first], boxes[second], 2 * macro_halo - 0.06):
            problems.append(f"{first} and {second}")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = box_um(inst.getBBox())
    for name, macro in boxes.items():
        if overlaps(box, macro, macro_halo - 0.001):
            problems.append(f"{inst.getName()} inside the halo of {name}")
            break
check("macro halos", not problems, "; ".join(problems[:10]) or f"{macro_halo} um halos free of cells and other macros")

# Pins: sides, layers, kept heights
sides = {"west": ["rx0_", "rx1_"], "east": ["mask_", "report_", "irq_"],
         "south": ["clk", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata",
                   "prdata", "pready", "pslverr"],
         "north": ["test_mode", "scan_en", "scan_in", "scan_out"]}
layers = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}, "north": {"M5"}}


def expected_side(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for side, prefixes in sides.items():
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return side
    return None


def pin_side(box):
    if abs(box[0] - die[0]) < 1e-6:
        return "west"
    if abs(box[2] - die[2]) < 1e-6:
        return "east"
    if abs(box[1] - die[1]) < 1e-6:
        return "south"
    if abs(box[3] - die[3]) < 1e-6:
        return "north"
    return "inside"


problems = []
south_pins = []
ports = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    pins = bterm.getBPins()
    if not pins:
        problems.append(f"{name} has no pin")
        continue
    for pin in pins:
        for shape in pin.getBoxes():
            box = box_um(shape)
            side, wanted = pin_side(box), expected_side(name)
            layer = shape.getTechLayer().getName()
            if side != wanted:
                problems.append(f"{name} on the {side} edge, expected {wanted}")
            if wanted and layer not in layers[wanted]:
                problems.append(f"{name} on {layer}")
            if side in ("west", "east", "south") and box[3] > kept_pin_top + 1e-6:
                problems.append(f"{name} at y = {box[3]:.2f} um, above the kept limit {kept_pin_top:.2f} um")
            if side == "south":
                south_pins.append((box[0], name))
check("pin sides", not problems, "; ".join(problems[:10]) or f"{ports} ports on their edges and layers")

# South pins between the south-west overlap buffer and the log row
ob1 = [box for name, box in boxes.items() if re.match(r"u_ob1[./]", name)]
log_row = [box for name, box in boxes.items() if re.match(r"u_(log|vote)[./]", name)]
if ob1 and log_row and south_pins:
    low, high = min(south_pins)[0], max(south_pins)[0]
    inside = ob1[0][2] < low and high < min(box[0] for box in log_row)
    check("south pin window", inside, f"x = {low:.2f} to {high:.2f} um, between x = {ob1[0][2]:.2f}"
          f" and {min(box[0] for box in log_row):.2f} um")
else:
    check("south pin window", False, "overlap buffer, log row or south pins not found")

# West pins not blocked by macros: the band in front of them stays free of macros
west = [box_um(shape) for bterm in block.getBTerms() if expected_side(bterm.getName()) == "west"
        for pin in bterm.getBPins() for shape in pin.getBoxes()]
if west:
    band = (core[0], min(box[1] for box in west), core[0] + east_keepout, max(box[3] for box in west))
    blocking = [name for name, box in boxes.items() if overlaps(band, box)]
    check("west pins clear", not blocking, ", ".join(blocking) or
          f"no macro in x < {band[2]:.1f} um over y = {band[1]:.2f} to {band[3]:.2f} um")
else:
    check("west pins clear", False, "no west pins")

# Supply pins: M9 rectangles below the short revision's north edge
problems = []
supply = 0
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            supply += 1
            if shape.getTechLayer().getName() != "M9":
                problems.append(f"{bterm.getName()} on {shape.getTechLayer().getName()}")
            if um(shape.yMax()) > kept_pin_top + 1e-6:
                problems.append(f"{bterm.getName()} pin up to y = {um(shape.yMax()):.2f} um")
check("supply pins", supply > 0 and not problems, "; ".join(problems[:5]) or f"{supply} M9 pins below y = {kept_pin_top:.2f} um")

# Macro orientation: signal pins face open space at least one channel wide, never the core edge
problems = []
for inst in macros:
    name, box = inst.getName(), boxes[inst.getName()]
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append(um(shape.xMin() + shape.xMax()) / 2)
    facing = "west" if sum(xs) / len(xs) < (box[0] + box[2]) / 2 else "east"
    edge = box[0] if facing == "west" else box[2]
    room = (edge - core[0]) if facing == "west" else (core[2] - edge)
    for other, other_box in boxes.items():
        if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
            continue
        gap = edge - other_box[2] if facing == "west" else other_box[0] - edge
        if gap >= 0:
            room = min(room, gap)
    if room < min_channel - 0.06:
        problems.append(f"{name} ({inst.getOrient()}) faces {room:.2f} um of room to the {facing}")
check("macro orientation", not problems, "; ".join(problems) or "every macro faces its pins to a channel or open logic area")

# Scan chains traced through the database
instances = {inst.getName(): inst for inst in block.getInsts()}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if not (master.startswith(("ICG", "BUF", "INV", "CKINV"))):
            return ""
        net = inst.findITerm(pin).getNet()
    return ""


def chain_loads(net):
    """Scan inputs and ports reached from a net through buffers and inverters, with their inversions."""
    scan_inputs, ports = [], []
    frontier, seen = [(net, 0)], set()
    while frontier:
        net, inversions = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [(bterm.getName(), inversions) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append((inst, inversions))
            elif master.startswith(("BUF", "HB")):
                frontier.append((inst.findITerm("Y").getNet(), inversions))
            elif master.startswith("INV"):
                frontier.append((inst.findITerm("Y").getNet(), inversions + 1))
    return scan_inputs, ports


problems = []
chains = []
for k in range(chains_clk + chains_pclk):
    port = block.findBTerm(f"scan_in[{k}]")
    net = port.getNet() if port else None
    flops = []
    visited = set()
    while net is not None:
        scan_inputs, ports = chain_loads(net)
        scan_inputs = [(flop, inversions) for flop, inversions in scan_inputs if inversions % 2 == 0]
        if len(scan_inputs) == 1:
            flop = scan_inputs[0][0]
            if flop.getName() in visited:
                problems.append(f"chain {k} loops at {flop.getName()}")
                break
            visited.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
        elif not scan_inputs and flops and (f"scan_out[{k}]", 0) in ports:
            net = None
        else:
            problems.append(f"chain {k} breaks at net {net.getName()} after {len(flops)} flops")
            net = None
    clocks = {clock_port(flop.findITerm("CLK")) for flop in flops}
    chains.append((k, flops, clocks))

clk_lengths = [len(flops) for k, flops, clocks in chains if clocks == {"clk"}]
pclk_lengths = [len(flops) for k, flops, clocks in chains if clocks == {"pclk"}]
if len(clk_lengths) != chains_clk or len(pclk_lengths) != chains_pclk:
    problems.append(f"{len(clk_lengths)} chains on clk and {len(pclk_lengths)} on pclk")
for k, flops, clocks in chains:
    if not flops:
        problems.append(f"chain {k} is empty")
        continue
    if flops[-1].getName().find("u_sync") >= 0 and flops[-1].getName().endswith("stage1"):
        problems.append(f"chain {k} ends on {flops[-1].getName()}")
    for flop in flops:
        if not flop.getMaster().getName().startswith("SDFH"):
            problems.append(f"chain {k} holds {flop.getName()} ({flop.getMaster().getName()})")
chained = {flop.getName() for k, flops, clocks in chains for flop in flops}
unchained = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in chained]
if unchained:
    problems.append(f"{len(unchained)} scan flops outside the chains, e.g. {unchained[:3]}")
reset_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFASR")]
if any(name in chained for name in reset_flops):
    problems.append("a reset synchronizer flop is in a chain")
if clk_lengths and max(clk_lengths) > 1.1 * min(clk_lengths):
    problems.append(f"clk chains unbalanced: {clk_lengths}")

# The listing for the shift simulation agrees with the database
listed = {}
with open(arguments.chains) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        k, position, clock, name = line.split()
        listed.setdefault(int(k), []).append(name)
for k, flops, clocks in chains:
    if listed.get(k) != [flop.getName() for flop in flops]:
        problems.append(f"chain {k} differs from {arguments.chains}")
lengths = ", ".join(f"{len(flops)} ({'/'.join(sorted(clocks))})" for k, flops, clocks in chains)
check("scan chains", not problems, "; ".join(problems[:10]) or
      f"lengths {lengths}; {len(reset_flops)} reset synchronizer flops left out")

# Layers: signals within M1 to M7, the grid's top straps on M8 and M9
signal_low, signal_high = setting("signal_layers").split()
problems = []
technology = block.getTech()
routing = {layer.getName(): layer.getRoutingLevel() for layer in technology.getLayers() if layer.getRoutingLevel() > 0}
if not (routing["M1"] <= routing[signal_low] <= routing[signal_high] <= routing["M7"]):
    problems.append(f"flow routes signals on {signal_low} to {signal_high}")
grid_layers = set()
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                grid_layers.add(wire.getTechLayer().getName())
if not {"M8", "M9"} <= grid_layers:
    problems.append(f"grid layers {sorted(grid_layers)}")
if any(routing.get(layer, 0) > routing["M9"] for layer in grid_layers):
    problems.append("grid above M9")
check("layers", not problems, "; ".join(problems) or
      f"signals on {signal_low} to {signal_high}, grid on {', '.join(sorted(grid_layers, key=routing.get))}")

# Pins against the other revision: all but the north ones keep their shapes, north ones only move up or down
if arguments.compare:
    other = load(arguments.compare)
    other_die = box_um(other.getDieArea())
    problems = []
    kept = moved = 0
    for bterm in block.getBTerms():
        twin = other.findBTerm(bterm.getName())
        if twin is None:
            problems.append(f"{bterm.getName()} missing in {arguments.compare}")
            continue
        shapes = sorted(box_um(shape) for pin in bterm.getBPins() for shape in pin.getBoxes())
        twin_shapes = sorted(box_um(shape) for pin in twin.getBPins() for shape in pin.getBoxes())
        north = bterm.getSigType() not in ("POWER", "GROUND") and expected_side(bterm.getName()) == "north"
        if north:
            shifted = [(x0, y0 - die[3], x1, y1 - die[3]) for x0, y0, x1, y1 in shapes]
            twin_shifted = [(x0, y0 - other_die[3], x1, y1 - other_die[3]) for x0, y0, x1, y1 in twin_shapes]
            same = all(abs(a - b) < 1e-6 for first, second in zip(shifted, twin_shifted) for a, b in zip(first, second))
            moved += 1
        else:
            same = shapes == twin_shapes
            kept += 1
        if not same or len(shapes) != len(twin_shapes):
            problems.append(f"{bterm.getName()} differs")
    check("pins against the other revision", not problems, "; ".join(problems[:10]) or
          f"{kept} ports and supply pins unchanged, {moved} north pins follow the north edge")

failed = results.count(False)
print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
