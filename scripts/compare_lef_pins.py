"""Pins of the short revision's abstract against the base one; only north pins may move."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(usage="%(prog)s BASE.lef SHORT.lef | --copy OUT.lef [--lower-north UM]"
                                 " [--move-pin PIN DX DY] BASE.lef")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--names", default="base,short", help="labels of the two LEFs in the table")
parser.add_argument("--copy", help="write an edited copy of the one LEF given instead of comparing")
parser.add_argument("--lower-north", type=float, default=0.0, help="lower the north edge and its pins by UM")
parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"), help="move one pin by DX, DY um")
arguments = parser.parse_args()

# Statements a pin may hold besides its shapes
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


class Macro:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.name = None
        self.dbu = 1000
        self.size = None
        self.size_line = None
        self.pins = {}
        self.parse()

    def fail(self, number, message):
        sys.exit(f"FAIL {self.path} line {number + 1}: {message}")

    def parse(self):
        pin = None
        layer = None
        in_macro = False
        for number, line in enumerate(self.lines):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DATABASE" and len(words) >= 3:
                self.dbu = int(words[2])
            elif keyword == "MACRO":
                if self.name:
                    self.fail(number, f"a second macro {words[1]} after {self.name}")
                self.name, in_macro = words[1], True
            elif not in_macro:
                continue
            elif pin is not None:
                if keyword == "END" and words[1:2] == [pin["name"]]:
                    if not pin["shapes"]:
                        self.fail(number, f"pin {pin['name']} has no rectangle")
                    pin = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if len(values) != 4 or layer is None:
                        self.fail(number, f"unparsed rectangle in pin {pin['name']}")
                    pin["shapes"].append((layer, *(round(float(value) * self.dbu) for value in values)))
                    pin["lines"].append(number)
                elif keyword in PIN_KEYWORDS or keyword == "END" or keyword.startswith("ANTENNA"):
                    if keyword == "USE":
                        pin["use"] = words[1]
                else:
                    self.fail(number, f"unparsed statement in pin {pin['name']}: {line.strip()}")
            elif keyword == "SIZE":
                self.size = (round(float(words[1]) * self.dbu), round(float(words[3]) * self.dbu))
                self.size_line = number
            elif keyword == "PIN":
                if words[1] in self.pins:
                    self.fail(number, f"pin {words[1]} appears twice")
                pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "lines": []}
                self.pins[words[1]] = pin
                layer = None
            elif keyword == "END" and words[1:2] == [self.name]:
                in_macro = False
        if not self.name or not self.size or not self.pins:
            sys.exit(f"FAIL {self.path}: no macro with a size and pins")
        if pin is not None:
            sys.exit(f"FAIL {self.path}: pin {pin['name']} does not end")

    def um(self, value):
        return value / self.dbu

    def box(self, name):
        shapes = self.pins[name]["shapes"]
        return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))

    def edge(self, name):
        if self.pins[name]["use"] in ("POWER", "GROUND"):
            return "supply"
        x0, y0, x1, y1 = self.box(name)
        width, height = self.size
        if x0 <= 0:
            return "west"
        if x1 >= width:
            return "east"
        if y0 <= 0:
            return "south"
        if y1 >= height:
            return "north"
        return "inside"

    def die(self):
        return f"{self.um(self.size[0]):.3f} x {self.um(self.size[1]):.3f} um"


def write_copy(macro, path, lower, move):
    """Writes the LEF with the north edge lowered and one pin moved, keeping every other line."""
    lines = list(macro.lines)
    shifts = {}
    if lower:
        step = round(lower * macro.dbu)
        for name in macro.pins:
            if macro.edge(name) == "north":
                shifts[name] = (0, -step)
        width, height = macro.size
        lines[macro.size_line] = re.sub(r"BY\s+\S+", f"BY {macro.um(height - step):g}", lines[macro.size_line])
    if move:
        name, dx, dy = move
        if name not in macro.pins:
            sys.exit(f"FAIL {macro.path} has no pin {name}")
        old = shifts.get(name, (0, 0))
        shifts[name] = (old[0] + round(float(dx) * macro.dbu), old[1] + round(float(dy) * macro.dbu))
    for name, (dx, dy) in shifts.items():
        pin = macro.pins[name]
        for number, (layer, x0, y0, x1, y1) in zip(pin["lines"], pin["shapes"]):
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            values = " ".join(f"{macro.um(value):g}" for value in (x0 + dx, y0 + dy, x1 + dx, y1 + dy))
            lines[number] = f"{indent}RECT  {values} ;"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{path}: {len(shifts)} pins moved, die {macro.um(macro.size[0]):.3f} x"
          f" {macro.um(macro.size[1] - round(lower * macro.dbu)):.3f} um")


if arguments.copy:
    if len(arguments.lefs) != 1:
        sys.exit("--copy takes one LEF")
    write_copy(Macro(arguments.lefs[0]), arguments.copy, arguments.lower_north, arguments.move_pin)
    sys.exit(0)

if len(arguments.lefs) != 2:
    sys.exit("compare_lef_pins.py takes two LEFs")
base, short = Macro(arguments.lefs[0]), Macro(arguments.lefs[1])
base_name, short_name = arguments.names.split(",")
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


print(f"die: {base_name} {base.die()}, {short_name} {short.die()}")
if base.name != short.name:
    check("macro name", False, f"{base.name} against {short.name}")

# Pin sets
missing = sorted(set(base.pins) - set(short.pins))
extra = sorted(set(short.pins) - set(base.pins))
problems = [f"{len(missing)} only in {base_name} ({', '.join(missing[:5])})"] if missing else []
problems += [f"{len(extra)} only in {short_name} ({', '.join(extra[:5])})"] if extra else []
check("pin sets", not problems, "; ".join(problems) or f"{len(base.pins)} pins in both")

# Moved pins, with the lower-left corner of each pin's shapes
moved = [name for name in sorted(set(base.pins) & set(short.pins))
         if sorted(base.pins[name]["shapes"]) != sorted(short.pins[name]["shapes"])]
if moved:
    print(f"{'pin':<20} {'edge':<7} {base_name + ' x, y (um)':>22} {short_name + ' x, y (um)':>22}")
for name in moved:
    old, new = base.box(name), short.box(name)
    print(f"{name:<20} {base.edge(name):<7} {base.um(old[0]):>10.3f} {base.um(old[1]):>10.3f}"
          f"  {short.um(new[0]):>10.3f} {short.um(new[1]):>10.3f}")

wrong = [f"{name} ({base.edge(name)})" for name in moved if base.edge(name) != "north"]
unchanged = len(set(base.pins) & set(short.pins)) - len(moved)
north_moved = len(moved) - len(wrong)
check("kept pins", not wrong, f"moved {', '.join(wrong[:10])}" if wrong
      else f"{unchanged} pins unchanged, {north_moved} north pins moved")
left = [name for name in set(base.pins) & set(short.pins) if base.edge(name) == "north" and short.edge(name) != "north"]
check("north pins", not left, f"{', '.join(sorted(left)[:10])} no longer on the north edge" if left
      else f"{sum(base.edge(name) == 'north' for name in base.pins)} pins on the north edge of both")

failed = results.count(False)
print(f"compare_lef_pins: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
