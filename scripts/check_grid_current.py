"""Supply current in every grid wire and via, at the peak workload's own
current, must stay within 0.7 of the technology LEF's DC limit derated by 0.6
at 1.25 times peak, so within 0.336 of the LEF's limit.

usage: python3 scripts/check_grid_current.py SIGNOFF_RUN TECH.lef [CELLS.lef ...]
CELLS.lef are the LEF views of the macros and standard cells.

to see it fail, copy the run's layout/final.def and ir/ into a folder and
raise the first current there:
  sed -i '2s/,[^,]*$/,1.0/' ir/VDD.current.csv
or move one segment off every wire and cell pin, here into an SRAM:
  sed -i '2s/^Metal1,[^,]*,[^,]*,Metal1,[^,]*,[^,]*,/Metal1,500,2700,Metal1,501,2700,/' ir/VDD.current.csv
"""

import csv
import glob
import os
import re
import sys
from collections import defaultdict

DERATING = 0.6
SHARE = 0.7
PEAK_FACTOR = 1.25
BAR = SHARE * DERATING / PEAK_FACTOR
RAILS = ("VDD", "VSS")
TILE = 20000
VIA_REACH_UM = 3.0


def fail(text):
    print(f"FAIL {text}")
    print("check_grid_current: failed")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: check_grid_current.py SIGNOFF_RUN TECH.lef [CELLS.lef ...]")
run, lef_file, *macro_files = sys.argv[1:]

# limits
limits = {}
kinds = {}
order = []
try:
    with open(lef_file) as stream:
        layer = None
        for line in stream:
            words = line.split()
            if line.startswith("LAYER ") and ";" not in line:
                layer = words[1]
                order.append(layer)
            elif layer and words[:1] == ["TYPE"]:
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2].rstrip(";"))
            elif layer and words[:2] == ["END", layer]:
                layer = None
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read the limits in {lef_file}: {error}")
if not limits:
    fail(f"{lef_file} gives no DCCURRENTDENSITY")


# current files
current_files = {}
for path in glob.glob(os.path.join(run, "**", "*.current.csv"), recursive=True):
    current_files[os.path.basename(path)[:-len(".current.csv")]] = path
missing = [net for net in RAILS if net not in current_files]
if missing:
    fail(f"no current file for {', '.join(missing)} under {run}")

# supply pins of macros and cells
# The solver runs segments through the macros' own supply pins, so their
# shapes count as wires too. It also joins each standard cell's supply pin
# to the rail by short segments of its own, which lie on no grid wire; those
# are told apart by an end on the pin of a placed cell.
macro_pins = defaultdict(list)
macro_sizes = {}
macro_classes = {}
for macro_file in macro_files:
    try:
        with open(macro_file) as stream:
            macro = pin = layer = None
            supply = False
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and not pin and words[0] == "CLASS":
                    macro_classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    macro_sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, supply, layer = words[1], False, None
                elif pin and words[0] == "USE":
                    supply = words[1].rstrip(";") in ("POWER", "GROUND")
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and supply and layer and words[0] == "RECT":
                    macro_pins[macro].append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif pin and words[:2] == ["END", pin]:
                    pin = None
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the supply pins in {macro_file}: {error}")


def cut_between(lower, upper):
    if lower not in order or upper not in order:
        return None
    first, last = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[first + 1:last] if kinds.get(name) == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def tiles(x0, y0, x1, y1):
    for column in range(x0 // TILE, x1 // TILE + 1):
        for row in range(y0 // TILE, y1 // TILE + 1):
            yield column, row


# grid shapes
# Wires and vias of the supply nets come from the DEF that the sign-off run
# wrote, so that they are those that its currents were solved on. A via's
# pads count as wires of their layers, since the solver runs segments
# through them.
def_files = glob.glob(os.path.join(run, "**", "final.def"), recursive=True)
if len(def_files) != 1:
    fail(f"expected one final.def under {run}, found {len(def_files)}")
def_file = def_files[0]

via_kinds = {}
macros = []
pin_nets = {}
wires = defaultdict(lambda: defaultdict(list))
placed_vias = defaultdict(lambda: defaultdict(list))
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
dbu = None
try:
    with open(def_file) as stream:
        section = None
        net = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", line))
                if "ORIGIN" in fields or "OFFSET" in fields or "LAYERS" not in fields:
                    fail(f"{def_file}: via {words[1]} is not a plain via array: {line.strip()}")
                rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
                cut_x, cut_y = map(int, fields["CUTSIZE"].split())
                space_x, space_y = map(int, fields["CUTSPACING"].split())
                enclosure = list(map(int, fields["ENCLOSURE"].split()))
                array_x = (columns * cut_x + (columns - 1) * space_x) // 2
                array_y = (rows * cut_y + (rows - 1) * space_y) // 2
                bottom, cut, top = fields["LAYERS"].split()
                pads = ((bottom, array_x + enclosure[0], array_y + enclosure[1]),
                        (top, array_x + enclosure[2], array_y + enclosure[3]))
                via_kinds[words[1]] = (cut, rows * columns, pads)
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_pins:
                place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    fail(f"{def_file}: instance {words[1]} is not placed on one line: {line.strip()}")
                macros.append((words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    for pin in re.findall(r"\( \* (\S+) \)", line):
                        pin_nets[pin] = net
                    continue
                if net not in RAILS or words[:2] == ["+", "USE"]:
                    continue
                shape = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ (.*)$", line)
                if not shape:
                    fail(f"{def_file}: unread supply wiring: {line.strip()}")
                layer, width, rest = shape.group(1), int(shape.group(2)), shape.group(3)
                points = point.findall(rest)
                tail = point.sub("", rest).replace(";", "").split()
                x, y = int(points[0][0]), int(points[0][1])
                if tail:
                    if tail[0] not in via_kinds:
                        fail(f"{def_file}: supply via {tail[0]} is not defined in the DEF")
                    cut, cuts, pads = via_kinds[tail[0]]
                    half_x = max(pad[1] for pad in pads)
                    half_y = max(pad[2] for pad in pads)
                    entry = (x, y, half_x, half_y, cuts)
                    reach = round(VIA_REACH_UM * dbu)
                    for key in tiles(x - half_x - reach, y - half_y - reach, x + half_x + reach, y + half_y + reach):
                        placed_vias[(net, cut)][key].append(entry)
                    for pad_layer, pad_x, pad_y in pads:
                        box = (x - pad_x, y - pad_y, x + pad_x, y + pad_y)
                        for key in tiles(*box):
                            wires[(net, pad_layer)][key].append(box)
                    continue
                if len(points) != 2:
                    fail(f"{def_file}: unread supply wiring: {line.strip()}")
                x1 = x if points[1][0] == "*" else int(points[1][0])
                y1 = y if points[1][1] == "*" else int(points[1][1])
                half = width // 2
                box = (min(x, x1) - half, min(y, y1) - half, max(x, x1) + half, max(y, y1) + half)
                for key in tiles(*box):
                    wires[(net, layer)][key].append(box)
except (OSError, ValueError, IndexError, KeyError) as error:
    fail(f"cannot read {def_file}: {error}")
if not dbu:
    fail(f"{def_file} gives no UNITS")
cell_pins = defaultdict(lambda: defaultdict(list))
cells = 0
for master, x, y, orient in macros:
    width, height = (round(value * dbu) for value in macro_sizes[master])
    shapes = wires if macro_classes.get(master) == "BLOCK" else cell_pins
    cells += shapes is cell_pins
    for pin, layer, rect in macro_pins[master]:
        net = pin_nets.get(pin)
        if net not in RAILS:
            continue
        x0, y0, x1, y1 = (round(value * dbu) for value in rect)
        if orient == "N":
            box = (x + x0, y + y0, x + x1, y + y1)
        elif orient == "FS":
            box = (x + x0, y + height - y1, x + x1, y + height - y0)
        elif orient == "FN":
            box = (x + width - x1, y + y0, x + width - x0, y + y1)
        elif orient == "S":
            box = (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
        else:
            fail(f"{def_file}: orientation {orient} of {master} is not handled")
        for key in tiles(*box):
            shapes[(net, layer)][key].append(box)
for net in RAILS:
    if not any(key[0] == net for key in wires):
        fail(f"{def_file} has no wiring of {net}")


def width_at(net, layer, start, end):
    # the narrowest wire that holds the whole segment and runs along it
    along, across = [], []
    middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
    key = (middle[0] // TILE, middle[1] // TILE)
    horizontal = start[1] == end[1]
    for box in wires[(net, layer)].get(key, ()):
        if not all(box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3] for p in (start, end)):
            continue
        dx, dy = box[2] - box[0], box[3] - box[1]
        if (dx >= dy) == horizontal:
            along.append(min(dx, dy))
        else:
            across.append(dx if not horizontal else dy)
    if along:
        return min(along)
    return min(across) if across else None


def on_cell_pin(net, layer, p):
    for box in cell_pins[(net, layer)].get((p[0] // TILE, p[1] // TILE), ()):
        if box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]:
            return True
    return False


def via_at(net, cut, start, end):
    # The solver's nodes of a via can lie a little off the array, so the
    # array nearest to either node within reach is taken, counting the
    # distance to the array's edge: a node inside a large array belongs to
    # it, even where a small one is centered nearer. Ties go to the array
    # nearest to the segment's middle.
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    reach = VIA_REACH_UM * dbu

    def outside(p, x, y, half_x, half_y):
        return max(0, abs(p[0] - x) - half_x) + max(0, abs(p[1] - y) - half_y)

    best = None
    for p in (start, end):
        for entry in placed_vias[(net, cut)].get((p[0] // TILE, p[1] // TILE), ()):
            x, y, half_x, half_y, _ = entry
            if abs(p[0] - x) <= half_x + reach and abs(p[1] - y) <= half_y + reach:
                distance = (min(outside(start, x, y, half_x, half_y), outside(end, x, y, half_x, half_y)),
                            outside(middle, x, y, half_x, half_y))
                if best is None or distance < best[0]:
                    best = (distance, entry)
    return best[1] if best else None


header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
worst = {}
failures = []
counts = defaultdict(int)
unjudged = defaultdict(int)
joins = defaultdict(lambda: [0, 0.0, None])
for net in RAILS:
    via_currents = defaultdict(list)
    with open(current_files[net]) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != header:
            fail(f"{current_files[net]}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                start = (round(float(x0) * dbu), round(float(y0) * dbu))
                end = (round(float(x1) * dbu), round(float(y1) * dbu))
                milliamperes = abs(float(amperes)) * 1e3
            except ValueError:
                fail(f"{current_files[net]}:{number}: unread line: {','.join(row)}")
            if layer0 == layer1:
                if start == end:
                    continue
                width = width_at(net, layer0, start, end)
                if width is None and (on_cell_pin(net, layer0, start) or on_cell_pin(net, layer0, end)):
                    join = joins[(net, layer0)]
                    join[0] += 1
                    if milliamperes > join[1]:
                        join[1:] = [milliamperes, start]
                    continue
                if width is None or layer0 not in limits:
                    unjudged[(net, layer0)] += 1
                    continue
                density = milliamperes / (width / dbu)
                item = (density / limits[layer0], density, "mA/um", layer0, start, end, f"{width / dbu:g} um wide")
            else:
                cut = cut_between(layer0, layer1)
                via = via_at(net, cut, start, end) if cut else None
                if via is None or cut not in limits:
                    unjudged[(net, cut or f"{layer0}-{layer1}")] += 1
                    continue
                via_currents[(cut, via)].append((milliamperes, start, end))
                continue
            counts[(net, item[3])] += 1
            if item[0] > worst.get((net, item[3]), (0,))[0]:
                worst[(net, item[3])] = item
            if item[0] > BAR:
                failures.append((net, item))
    # The solver splits a via array into several parallel connections. Each
    # is taken to stand for an equal share of the array's cuts, so the
    # busiest connection sets the current per cut.
    for (cut, via), connections in via_currents.items():
        milliamperes, start, end = max(connections)
        per_cut = milliamperes * len(connections) / via[4]
        item = (per_cut / limits[cut], per_cut, "mA/cut", cut, start, end,
                f"{via[4]} cuts in {len(connections)} connections")
        counts[(net, cut)] += 1
        if item[0] > worst.get((net, cut), (0,))[0]:
            worst[(net, cut)] = item
        if item[0] > BAR:
            failures.append((net, item))

# report
print(f"bar: {SHARE} x {DERATING} / {PEAK_FACTOR} = {BAR:.3f} of the LEF limit at the workload's current")
print(f"{'rail':4} {'layer':9} {'items':>8} {'worst':>10} {'unit':6} {'of limit':>8}  place")
for net in RAILS:
    for layer in order:
        if (net, layer) not in counts:
            continue
        share, value, unit, _, start, end, size = worst[(net, layer)]
        print(f"{net:4} {layer:9} {counts[(net, layer)]:8} {value:10.4f} {unit:6} {share:8.3f}  "
              f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f}) to ({end[0] / dbu:.2f}, {end[1] / dbu:.2f}), {size}")
print(f"cell connections: segments from the rails to the supply pins of {cells} placed cells, not judged")
for (net, layer), (count, milliamperes, start) in sorted(joins.items()):
    print(f"{net:4} {layer:9} {count:8} {milliamperes:10.4f} mA      largest at "
          f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f})")
for (net, layer), count in sorted(unjudged.items()):
    print(f"FAIL {net} {layer}: {count} items lie on no wire, via or cell supply pin of the DEF and were not judged")
for net, (share, value, unit, layer, start, end, size) in sorted(failures, key=lambda entry: -entry[1][0])[:20]:
    print(f"FAIL {net} {layer} at ({start[0] / dbu:.2f}, {start[1] / dbu:.2f}): {value:.4f} {unit}, "
          f"{share:.3f} of the limit, over {BAR:.3f} ({size})")
if failures:
    print(f"FAIL {len(failures)} items over the bar")
if failures or unjudged:
    print("check_grid_current: failed")
    sys.exit(1)
print("check_grid_current: all passed")
