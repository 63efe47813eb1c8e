"""Writes the pin table of dfs_detector from its databases as reStructuredText."""
import argparse
import os
import shlex
import sys
import textwrap

import odb

EDGES = ("west", "east", "south", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}

parser = argparse.ArgumentParser()
parser.add_argument("databases", nargs="+", metavar="DB.odb", help="base revision, then optionally the short one")
parser.add_argument("--out", required=True)
parser.add_argument("--run", help="run that made the databases, named in the introduction")
arguments = parser.parse_args()

problems = []


def stop():
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"pin_table: {len(problems)} failed, {arguments.out} not written")
    sys.exit(1)


if len(arguments.databases) > 2:
    problems.append(f"{len(arguments.databases)} databases given, at most two (base and short)")
    stop()


def load(path):
    # read_db aborts the whole process on a missing file, so look first
    if not os.path.isfile(path):
        problems.append(f"{path} does not exist")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        problems.append(f"{path} holds no block")
        return None
    return chip.getBlock()


def edge_of(box, die):
    touching = []
    if box.xMin() == die.xMin():
        touching.append("west")
    if box.xMax() == die.xMax():
        touching.append("east")
    if box.yMin() == die.yMin():
        touching.append("south")
    if box.yMax() == die.yMax():
        touching.append("north")
    return touching


def read_pins(block, path):
    """Pin shapes by port name: (layer, centre x, centre y, width, height, edge)."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    directions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        directions[name] = DIRECTIONS.get(bterm.getIoType(), bterm.getIoType().lower())
        shapes = []
        count = 0
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                count += 1
                if supply:
                    edge = "supply"
                else:
                    touching = edge_of(box, die)
                    if len(touching) != 1:
                        where = " and ".join(touching) + " edges" if touching else "no edge"
                        problems.append(f"{name} lies on {where} in {path}")
                        continue
                    edge = touching[0]
                shapes.append((box.getTechLayer().getName(), (box.xMin() + box.xMax()) / 2 / dbu,
                               (box.yMin() + box.yMax()) / 2 / dbu, box.getDX() / dbu, box.getDY() / dbu, edge))
        if count == 0:
            problems.append(f"{name} has no shape in {path}")
        pins[name] = sorted(shapes)
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    return pins, directions, (width, height)


base_path = arguments.databases[0]
short_path = arguments.databases[1] if len(arguments.databases) > 1 else None
base_block = load(base_path)
short_block = load(short_path) if short_path else None
if problems:
    stop()

base_pins, directions, base_die = read_pins(base_block, base_path)
if short_block:
    short_pins, _, short_die = read_pins(short_block, short_path)
    for name in sorted(set(short_pins) - set(base_pins)):
        problems.append(f"{name} is in {short_path} only")
if problems:
    stop()

# Rows, one per pin shape
rows = []
for name, shapes in base_pins.items():
    twins = None
    if short_block:
        twins = short_pins.get(name)
        if twins is None:
            problems.append(f"{name} is missing in {short_path}")
            continue
        if len(twins) != len(shapes):
            problems.append(f"{name} has {len(shapes)} shapes in {base_path} and {len(twins)} in {short_path}")
            continue
    for index, (layer, x, y, width, height, edge) in enumerate(shapes):
        row = {"name": name, "direction": directions[name], "layer": layer, "x": x, "y": y,
               "size": (width, height), "edge": edge}
        if twins:
            twin = twins[index]
            row["short"] = (twin[1], twin[2])
            row["moved"] = twin[0] != layer or twin[5] != edge or abs(twin[1] - x) > 5e-4 or abs(twin[2] - y) > 5e-4
        rows.append(row)
if problems:
    stop()


def position(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


rows.sort(key=lambda row: (position(row), row["name"]))


def simple_table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value):
    return f"{value:.3f}"


def pin_table(edge_rows, supply):
    header = ["Pin", "Dir", "Layer", "x (um)", "y (um)"]
    if supply:
        header.append("Size (um)")
    if short_block:
        header += ["Short x (um)", "Short y (um)", "Moved"]
    body = []
    for row in edge_rows:
        cells = [f"``{row['name']}``", row["direction"], row["layer"], um(row["x"]), um(row["y"])]
        if supply:
            cells.append(f"{um(row['size'][0])} x {um(row['size'][1])}")
        if short_block:
            cells += [um(row["short"][0]), um(row["short"][1]), "yes" if row["moved"] else "no"]
        body.append(cells)
    return simple_table(header, body)


# Document
command = ["openroad", "-python", "-exit", "scripts/pin_table.py"] + sys.argv[1:]
run = f" (run {arguments.run})" if arguments.run else ""
lines = [
    ".. Generated by scripts/pin_table.py, do not edit. Command:",
    "   " + " ".join(shlex.quote(word) for word in command),
    "",
    "DFS detector pin table",
    "======================",
    "",
]
intro = (f"Every pin of ``dfs_detector`` as placed in {base_path}{run}, with its centre in um"
         f" from the lower-left corner of the die ({um(base_die[0])} x {um(base_die[1])} um).")
if short_block:
    intro += (f" The short columns give the centre in {short_path} (die {um(short_die[0])} x {um(short_die[1])} um),"
              " and a pin is marked moved when its centre, layer or edge differs there.")
intro += (" Signal pins are sorted along their edge, from south to north on the west and east edges and"
          " from west to east on the south and north edges. Supply pins are rectangles over the core,"
          " sorted from west to east.")
lines += [textwrap.fill(intro, 100), ""]

# Summary by edge
summary_header = ["Edge", "Pins", "Layers", "From (um)", "To (um)"]
if short_block:
    summary_header.append("Moved in short")
summary = []
for edge in EDGES + ("supply",):
    edge_rows = [row for row in rows if row["edge"] == edge]
    if not edge_rows:
        continue
    positions = [position(row) for row in edge_rows]
    cells = [edge, str(len(edge_rows)), ", ".join(sorted({row["layer"] for row in edge_rows})),
             um(min(positions)), um(max(positions))]
    if short_block:
        cells.append(str(sum(row["moved"] for row in edge_rows)))
    summary.append(cells)
lines += ["Summary", "-------", "",
          textwrap.fill("From and to are the lowest and highest pin centre along the edge (x for the south and"
                        " north edges and for supply pins, y for the west and east edges).", 100), ""]
lines += simple_table(summary_header, summary) + [""]

for edge in EDGES + ("supply",):
    edge_rows = [row for row in rows if row["edge"] == edge]
    if not edge_rows:
        continue
    title = "Supply pins" if edge == "supply" else f"{edge.capitalize()} edge"
    lines += [title, "-" * len(title), ""]
    lines += pin_table(edge_rows, edge == "supply") + [""]

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines).rstrip() + "\n")

counts = ", ".join(f"{cells[1]} {cells[0]}" for cells in summary)
moved = f", {sum(row['moved'] for row in rows)} moved in short" if short_block else ""
print(f"pin_table: {len(rows)} pin shapes ({counts}){moved}, written to {arguments.out}")
