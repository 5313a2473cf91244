"""TopMetal2 lines must keep 5 um apart where one of them is wider than
5 um and they run side by side for more than 50 um.

usage: $PYTHON_EXE scripts/check_topmetal2.py BLOCK.gds LAYER.map
to see it fail, draw a 10 um line with a 2 um line 4 um beside it over 100 um:
  $PYTHON_EXE -c 'import klayout.db as d; l = d.Layout(); c = l.create_cell("rcp"); i = l.layer(134, 0); [c.shapes(i).insert(d.DBox(*b)) for b in ((0, 0, 100, 10), (0, 14, 100, 16))]; l.write("close_lines.gds")'
  make check-topmetal2 CHECK_GDS=close_lines.gds
"""

import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"FAIL {text}")
    print("check_topmetal2: failed")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_topmetal2.py BLOCK.gds LAYER.map")
gds_file, map_file = sys.argv[1:]

# layer numbers of metal on the mask
# The kit's map gives TopMetal2 drawn wires and pins under one number and
# fill under another; both are metal, so both are measured. TopMetal1 is
# read only to show that the GDS holds the block's metal at all.
layers = set()
below = set()
try:
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] in ("TopMetal1", "TopMetal2"):
                purposes = fields[1].split(",")
                if "NET" in purposes or "FILL" in purposes:
                    (layers if fields[0] == "TopMetal2" else below).add((int(fields[2]), int(fields[3])))
except (OSError, ValueError) as error:
    fail(f"cannot read the layer map {map_file}: {error}")
if not layers or not below:
    fail(f"{map_file} gives no TopMetal1 or TopMetal2 wire or fill layer")

layer_map = db.LayerMap()
for target, (number, datatype) in enumerate(sorted(layers | below)):
    layer_map.map(db.LayerInfo(number, datatype), target)
options = db.LoadLayoutOptions()
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(gds_file, options)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells, expected one")
top = tops[0]

metal = db.Region()
counts = []
for number, datatype in sorted(layers):
    index = layout.find_layer(number, datatype)
    if index is None:
        counts.append(f"{number}/{datatype}: 0")
        continue
    shapes = db.Region(top.begin_shapes_rec(index))
    counts.append(f"{number}/{datatype}: {shapes.count()}")
    metal += shapes
metal.merge()
topmetal1 = 0
for number, datatype in below:
    index = layout.find_layer(number, datatype)
    if index is not None:
        topmetal1 += db.Region(top.begin_shapes_rec(index)).count()
print(f"{top.name}: TopMetal2 shapes {', '.join(counts)}; {metal.count()} merged polygons; "
      f"{topmetal1} TopMetal1 shapes")
if metal.is_empty() and not topmetal1:
    fail(f"{gds_file} holds no TopMetal1 or TopMetal2, so it is not the block's layout")

# wide parts and their neighbours
# Shrinking by half the width limit and growing back keeps only the parts
# of a line wider than the limit. Each edge of those parts is then held to
# the space limit against every other TopMetal2 edge that faces it over a
# projected run of more than the run limit.
dbu = layout.dbu
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half)
pairs = metal.separation_check(
    wide,
    int(round(SPACE_UM / dbu)),
    metrics=db.Metrics.Euclidian,
    min_projection=int(round(RUN_UM / dbu)) + 1,
    shielded=False,
    zero_distance_mode=db.Region.NeverIncludeZeroDistance,
)

# two wide lines give each place twice, once from either side
places = {}
for pair in pairs.each():
    places.setdefault(pair.bbox().to_s(), pair)
print(f"{wide.count()} parts wider than {WIDE_UM} um; {len(places)} places closer than {SPACE_UM} um "
      f"over more than {RUN_UM} um")

for pair in list(places.values())[:20]:
    center = pair.bbox().center()
    run = min(pair.first.length(), pair.second.length()) * dbu
    print(f"FAIL TopMetal2 at ({center.x * dbu:.2f}, {center.y * dbu:.2f}) um: "
          f"{pair.distance() * dbu:.2f} um apart over {run:.2f} um")
if places:
    print("check_topmetal2: failed")
    sys.exit(1)
print("check_topmetal2: all passed")
