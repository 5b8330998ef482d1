# Density of each fill layer over the kit's 800 um windows and over the die
# (klayout -zz -rd gds=FILE -rd top=CELL [-rd threads=N] -r fill_density.py)

import math
import resource
import sys
import time

import pya

start = time.time()
threads = int(globals().get("threads", 3))

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by klayout -rd
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"fill_density: no cell {top} in {gds}")  # noqa: F821
    sys.exit(1)
dbu = layout.dbu

# Die
# The stream writes the DEF's DIEAREA on 189/4 of the top cell.
die_layer = layout.find_layer(189, 4)
die_shapes = top_cell.shapes(die_layer) if die_layer is not None else None
if die_shapes is None or die_shapes.size() != 1:
    print("fill_density: the top cell holds no single die area shape on 189/4")
    sys.exit(1)
die = pya.Region(die_shapes).bbox()
die_area = die.width() * die.height() * dbu * dbu

# Layers as the density deck sums them: drawn, filler and mask, less slits
layers = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}

# Limits of the kit's density deck, as fractions: global minimum and
# maximum, then minimum and maximum over any 800 um window
limits = {
    "Activ": (0.35, 0.55, 0.25, 0.65),
    "GatPoly": (0.15, None, None, None),
    "Metal1": (0.35, 0.60, 0.25, 0.75),
    "Metal2": (0.35, 0.60, 0.25, 0.75),
    "Metal3": (0.35, 0.60, 0.25, 0.75),
    "Metal4": (0.35, 0.60, 0.25, 0.75),
    "Metal5": (0.35, 0.60, 0.25, 0.75),
    "TopMetal1": (0.25, 0.70, None, None),
    "TopMetal2": (0.25, 0.70, None, None),
}


def span(low, high):
    if low is None:
        return "-"
    if high is None:
        return f">= {low * 100:.0f}%"
    return f"{low * 100:.0f}..{high * 100:.0f}%"


def index(number, datatype):
    found = layout.find_layer(number, datatype)
    return found if found is not None else layout.layer(number, datatype)


print(f"fill_density: die {die.left * dbu:g} {die.bottom * dbu:g} {die.right * dbu:g} {die.top * dbu:g} um, "
      f"{die_area / 1e6:.4f} mm2")

# Window grid
# The deck steps 800 um windows by 400 um from the die's lower left corner
# and adds a last row and column flush with the top and right edges. Tiles
# of the greatest common step of both grids sum exactly to every window.
window = round(800.0 / dbu)
step = round(400.0 / dbu)


def window_starts(low, size):
    count = max(1 + (size - window) // step, 1)
    starts = [low + k * step for k in range(count)]
    if size > window + (count - 1) * step:
        starts.append(low + size - window)
    return starts


x_starts = window_starts(die.left, die.width())
y_starts = window_starts(die.bottom, die.height())
tile = math.gcd(step, die.width() - window, die.height() - window)
if tile * dbu < 10.0:
    print(f"fill_density: the die gives a window grid of {tile * dbu} um")
    sys.exit(1)
columns = die.width() // tile
rows = die.height() // tile


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile_box, value, unit, clip):
        self.areas[(ix, iy)] = value


processor = pya.TilingProcessor()
processor.dbu = dbu
processor.tile_size(tile * dbu, tile * dbu)
processor.tile_origin(die.left * dbu, die.bottom * dbu)
processor.tiles(columns, rows)
processor.threads = threads
receivers = {}
script = []
for name, (drawn, slits) in layers.items():
    terms = []
    for number, datatype in drawn + slits:
        variable = f"l{number}_{datatype}"
        processor.input(variable, layout, top_cell.cell_index(), index(number, datatype))
        terms.append(variable)
    expression = "(" + " + ".join(terms[:len(drawn)]) + ")"
    for variable in terms[len(drawn):]:
        expression += f" - {variable}"
    receivers[name] = TileAreas()
    processor.output(f"o_{name}", receivers[name])
    script.append(f"_output(o_{name}, to_f((({expression}) & _tile).area))")
processor.queue("; ".join(script))
processor.execute("density")

tile_area = (tile * dbu) ** 2
window_tiles = window // tile
print(f"fill_density: {len(x_starts)} x {len(y_starts)} windows of 800 um, lower left corners in um")
print(f"{'layer':10s} {'die':>7s} {'limits':>10s} {'lowest':>8s} {'at':>12s} {'highest':>8s} {'at':>12s} {'limits':>10s}")
for name, receiver in receivers.items():
    areas = receiver.areas
    if len(areas) != columns * rows:
        print(f"fill_density: {name} has {len(areas)} of {columns * rows} tiles")
        sys.exit(1)
    global_density = sum(areas.values()) * dbu * dbu / die_area
    if limits[name][2] is None:
        print(f"{name:10s} {global_density * 100:6.2f}% {span(*limits[name][:2]):>10s}")
        continue
    lowest = (2.0, None)
    highest = (-1.0, None)
    outside = []
    window_min, window_max = limits[name][2:]
    for x in x_starts:
        for y in y_starts:
            ix = (x - die.left) // tile
            iy = (y - die.bottom) // tile
            covered = sum(areas[(ix + i, iy + j)] for i in range(window_tiles) for j in range(window_tiles))
            density = covered / (window_tiles * window_tiles * tile_area / (dbu * dbu))
            place = f"({round(x * dbu)}, {round(y * dbu)})"
            lowest = min(lowest, (density, place))
            highest = max(highest, (density, place))
            if density < window_min or density > window_max:
                outside.append(f"{place} {density * 100:.2f}%")
    print(f"{name:10s} {global_density * 100:6.2f}% {span(*limits[name][:2]):>10s} "
          f"{lowest[0] * 100:7.2f}% {lowest[1]:>12s} {highest[0] * 100:7.2f}% {highest[1]:>12s} "
          f"{span(window_min, window_max):>10s}")
    if outside:
        print(f"{'':10s} {len(outside)} outside the limits: {', '.join(outside)}")
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"fill_density: {time.time() - start:.0f} s, peak memory {peak:.0f} MB")
