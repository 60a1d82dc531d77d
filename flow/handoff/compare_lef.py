import re
import sys

SIGNAL_LAYERS = ["M%d" % number for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = ["VDD", "VSS"]

if len(sys.argv) != 3:
    sys.exit("usage: compare_lef.py ABSTRACT.lef LAYOUT.def")
lef_path, def_path = sys.argv[1:]
failures = 0


def fail(line):
    global failures
    failures += 1
    print(line)


# LAYOUT
# Pins as the DEF places them, and the supply nets' M8 straps. Special
# wires end exactly at their points, with no extension.
def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def placed(box, origin, orientation):
    (x1, y1), (x2, y2) = orient(box[0], box[1], orientation), orient(box[2], box[3], orientation)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def_pins = {}
def_straps = {net: set() for net in SUPPLIES}
die = None
scale = None
with open(def_path) as handle:
    section = None
    pin = None
    pending = []
    net = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
                def_pins[pin] = set()
                pending = []
            found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                pending.append((found.group(1), tuple(int(value) for value in found.groups()[1:])))
            found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                origin = (int(found.group(1)), int(found.group(2)))
                for layer, box in pending:
                    def_pins[pin].add((layer, placed(box, origin, found.group(3))))
                pending = []
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            found = re.search(r"(?:ROUTED|NEW) M8 (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if found and net in def_straps and int(found.group(1)) > 0:
                width = int(found.group(1))
                x1, y1 = int(found.group(2)), int(found.group(3))
                x2 = x1 if found.group(4) == "*" else int(found.group(4))
                y2 = y1 if found.group(5) == "*" else int(found.group(5))
                if y1 == y2:
                    box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                else:
                    box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                def_straps[net].add(("M8", box))

# ABSTRACT
lef_pins = {}
obstructions = {}
size = None
with open(lef_path) as handle:
    block = None
    layer = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "PIN":
            block = words[1]
            lef_pins[block] = set()
        elif words[0] == "OBS":
            block = "OBS"
        elif words[0] == "END" and len(words) == 1 and block == "OBS":
            block = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and block:
            box = tuple(round(float(word) * scale) for word in words[1:5])
            if block == "OBS":
                obstructions.setdefault(layer, []).append(box)
            else:
                lef_pins[block].add((layer, box))


def side(box):
    sides = [name for name, touches in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                        ("east", box[2] == die[2]), ("north", box[3] == die[3])) if touches]
    return "/".join(sides) or "inside"


def describe(shape):
    layer, box = shape
    return "%s %s (%.3f %.3f) (%.3f %.3f)" % (layer, side(box), *[value / scale for value in box])


# OUTLINE
if size != (die[2] - die[0], die[3] - die[1]):
    fail("LEF outline FAIL: %s against the DEF's die %s" % (size, die))

# SIGNAL PINS
# Name, layer, side and position of every shape, both ways.
signals = sorted(name for name in def_pins if name not in SUPPLIES)
for name in signals:
    if name not in lef_pins:
        fail("LEF pin %s FAIL: missing" % name)
        continue
    expected, written = def_pins[name], lef_pins[name]
    if expected == written:
        continue
    for shape in sorted(expected - written):
        fail("LEF pin %s FAIL: DEF has %s" % (name, describe(shape)))
    for shape in sorted(written - expected):
        fail("LEF pin %s FAIL: LEF has %s" % (name, describe(shape)))
for name in sorted(set(lef_pins) - set(def_pins)):
    fail("LEF pin %s FAIL: not in the DEF" % name)

# SUPPLY PINS
# The M9 shapes are the DEF's pins, and the M8 shapes its straps.
for name in SUPPLIES:
    written = lef_pins.get(name, set())
    for layer in SUPPLY_LAYERS:
        expected = {shape for shape in def_pins.get(name, set()) | def_straps[name] if shape[0] == layer}
        mine = {shape for shape in written if shape[0] == layer}
        if not mine:
            fail("LEF pin %s FAIL: no shape on %s" % (name, layer))
        elif mine != expected:
            fail("LEF pin %s FAIL: %d shapes on %s against %d in the DEF" % (name, len(mine), layer, len(expected)))
    other = sorted({shape[0] for shape in written} - set(SUPPLY_LAYERS))
    if other:
        fail("LEF pin %s FAIL: shapes on %s" % (name, " ".join(other)))

# OBSTRUCTIONS
for layer in SIGNAL_LAYERS:
    if layer not in obstructions:
        fail("LEF obstruction %s FAIL: none" % layer)
for layer in SUPPLY_LAYERS:
    if layer in obstructions:
        fail("LEF obstruction %s FAIL: %d shapes over the supply pins" % (layer, len(obstructions[layer])))

if failures:
    print("LEF check FAIL: %d findings" % failures)
    sys.exit(1)
print("LEF check pass: %d signal pins, %s, obstructions on %s" % (
    len(signals), ", ".join("%s %d shapes on M8 and M9" % (name, len(lef_pins[name])) for name in SUPPLIES),
    " ".join(SIGNAL_LAYERS)))
