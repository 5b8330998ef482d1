# Metal2, Metal3 and Metal5 fill that the common fill leaves out of the chip, added to its filled GDS
# (klayout -zz -rd gds=IN -rd top=CELL -rd out=OUT -r fill_chip.py)

import resource
import sys
import time

import pya

start = time.time()


def log(text):
    print(f"fill_chip: {text} ({time.time() - start:.0f} s)", flush=True)


def fail(text):
    print(f"fill_chip: {text}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by klayout -rd
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    fail(f"no cell {top} in {gds}")  # noqa: F821
dbu = layout.dbu


def units(microns):
    return round(microns / dbu)


def index(number, datatype):
    found = layout.find_layer(number, datatype)
    return found if found is not None else layout.layer(number, datatype)


# Die
die_shapes = top_cell.shapes(index(189, 4))
if die_shapes.size() != 1:
    fail(f"the top cell holds {die_shapes.size()} die area shapes on 189/4, not one")
die_area = pya.Region(die_shapes).area() * dbu * dbu

# Pad ring cells and macros
# The kit's I/O fillers and corners carry the ring's buses on every metal
# but Metal2, and hold no device, TRANS or nofill shape. The common fill
# keeps off every cell taller than two rows, which left about a tenth of the
# die without any Metal2, so they are filled here as the kit's own fill
# script would. Pads, bond pads, memories and engines stay out of reach.
fill_prefix = f"{top}_fill_"  # noqa: F821
row_height = 3.78
ring = pya.Region()
macros = pya.Region()
memories = pya.Region()
macro_cells = set()
seal_place = None
for instance in top_cell.each_inst():
    cell = instance.cell
    name = cell.name
    if name.startswith("VIA_") or name.endswith("_DEF_FILL") or name.startswith(fill_prefix):
        continue
    if name == "sealring":
        seal_place = instance.cplx_trans
        continue
    if cell.dbbox().height() <= 2 * row_height + 1.0:
        continue
    boxes = [cell.bbox().transformed(transform) for transform in instance.cell_inst.each_cplx_trans()]
    macro_cells.add(instance.cell_index)
    if name.startswith("sg13g2_Filler") or name == "sg13g2_Corner":
        ring.insert(boxes)
    else:
        macros.insert(boxes)
    if name.startswith("RM_IHPSG13_"):
        memories.insert(boxes)
if ring.is_empty():
    fail("the top cell places no I/O filler or corner")
if seal_place is None:
    fail("the top cell places no sealring, so the common fill has not run")
log(f"pad ring fillers and corners cover {ring.merged().area() * dbu * dbu / 1e6:.4f} mm2")

# Area inside the seal ring
# Fill stays 5 um inside the ring's EdgeSeal, as in the common fill.
seal_cell = layout.cell("sealring")
edge_seal = pya.Region(seal_cell.begin_shapes_rec(index(39, 0))).transformed(seal_place).merged()
inside = edge_seal.holes().sized(-units(5.0))


def near(layers, area):
    """Shapes of the given layers, at every level, that overlap area."""
    region = pya.Region()
    for number, datatype in layers:
        region.insert(pya.RecursiveShapeIterator(layout, top_cell, index(number, datatype), area, True))
    return region


def outside_macros(layers):
    """Shapes of the given layers below the top cell, leaving out the macros and pad ring cells."""
    region = pya.Region()
    for number, datatype in layers:
        shapes = top_cell.begin_shapes_rec(index(number, datatype))
        shapes.unselect_cells(list(macro_cells))
        region.insert(shapes)
    return region


# Fill cells
# The ring takes the common fill's Metal2 square and bar, so that it is
# drawn exactly as the core.
square = layout.cell(f"{fill_prefix}metal2")
bar = layout.cell(f"{fill_prefix}metal2_bar")
if square is None or bar is None:
    fail(f"no cells {fill_prefix}metal2 and {fill_prefix}metal2_bar from the common fill")
# Small squares between the core's routes, on Metal2 and Metal3
small_layers = {2: 10, 3: 30}
smalls = {}
for level, number in small_layers.items():
    if layout.has_cell(f"{fill_prefix}metal{level}_small"):
        fail(f"{gds} already holds a cell {fill_prefix}metal{level}_small")  # noqa: F821
    smalls[level] = layout.create_cell(f"{fill_prefix}metal{level}_small")
    smalls[level].shapes(index(number, 22)).insert(pya.DBox(0.3, 0.3, 1.5, 1.5))
new_cells = {square.cell_index(), bar.cell_index()} | {cell.cell_index() for cell in smalls.values()}
placed = {cell: sum(parent.inst().size() for parent in layout.cell(cell).each_parent_inst()) for cell in new_cells}


def fill(region, cell, width, height):
    """Fills region with cell on a raster fitted to each polygon: (cells placed, what is left)."""
    parts = pya.Region()
    unfilled = pya.Region()
    footprint = pya.DBox(0, 0, width, height).to_itype(dbu)
    top_cell.fill_region(region, cell.cell_index(), footprint, None, parts, pya.Vector(), unfilled, pya.Box())
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    added = count - placed[cell.cell_index()]
    placed[cell.cell_index()] = count
    return added, parts + unfilled


# Pad ring
# Squares, then bars, 1.0 um from any Metal2 and from the pads' outlines as
# in the common fill. The search reaches the pads' own Metal2 at their edges.
clearance = 1.0
ring_metal = near([(10, 0), (10, 2), (10, 22)], ring.sized(units(clearance + 1.0)))
ring_blocked = near([(10, 23), (160, 0)], ring.sized(units(clearance + 1.0)))
region = (ring & inside) - macros.sized(units(clearance)) - ring_metal.sized(units(clearance - 0.4)) - ring_blocked
squares, left = fill(region, square, 5.0, 5.0)
bars, _ = fill(left, bar, 5.0, 3.3)
ring_area = squares * 4.2 * 4.2 + bars * 4.0 * 2.3
log(f"pad ring: {squares} squares and {bars} bars, {ring_area / die_area * 100:.2f}% of the die")

# Between the core's routes
# The core's 1.0 um clearance leaves the densest routing without fill, and
# 800 um windows over the centre stayed under the kit's 25%, on Metal2 on
# the 2,560 um core and on Metal3 (24.24%) beside the engines on the
# 2,700 um one. Squares of 1.2 um on a 1.8 um pitch (44%) go into the gaps
# 0.6 um from any metal of their layer, the macros and the ring, as in the
# engines' own fill (the kit asks 0.42).
small_clearance = 0.6
core_area = {}
for level, number in small_layers.items():
    metal = outside_macros([(number, 0), (number, 2), (number, 22)])
    blocked = outside_macros([(number, 23), (160, 0)])
    region = inside - (macros + ring).sized(units(small_clearance)) - metal.sized(units(small_clearance - 0.3)) - blocked
    count, _ = fill(region, smalls[level], 1.8, 1.8)
    core_area[level] = count * 1.2 * 1.2
    log(f"core: {count} small Metal{level} squares, {core_area[level] / die_area * 100:.2f}% of the die")

# Metal5 over the SRAMs
# The SRAMs draw nothing above Metal4, and over them Metal5 holds only the
# macro grid's straps and the signal routes. Kept off, the memories left
# 800 um windows over the middle column at 23.7% and 24.98% of Metal5,
# under the kit's 25%. The common fill's Metal5 square and bar go between
# the straps and routes, 1.0 um from any Metal5 and inside each memory's
# outline.
square5 = layout.cell(f"{fill_prefix}metal5")
bar5 = layout.cell(f"{fill_prefix}metal5_bar")
if square5 is None or bar5 is None:
    fail(f"no cells {fill_prefix}metal5 and {fill_prefix}metal5_bar from the common fill")
for cell in (square5, bar5):
    placed[cell.cell_index()] = sum(parent.inst().size() for parent in cell.each_parent_inst())
new_cells |= {square5.cell_index(), bar5.cell_index()}
if memories.is_empty():
    fail("the top cell places no SRAM")
metal5 = outside_macros([(67, 0), (67, 2), (67, 22)])
blocked5 = outside_macros([(67, 23), (160, 0)])
region = (memories.sized(-units(clearance)) & inside) - metal5.sized(units(clearance - 0.4)) - blocked5
squares5, left = fill(region, square5, 5.0, 5.0)
bars5, _ = fill(left, bar5, 5.0, 3.3)
memory_area = squares5 * 4.2 * 4.2 + bars5 * 4.0 * 2.3
log(f"Metal5 over the SRAMs: {squares5} squares and {bars5} bars, {memory_area / die_area * 100:.2f}% of the die")

# Grid
# The raster is fitted to each polygon, so every placement is held to the
# kit's 5 nm grid.
grid = units(0.005)
off_grid = 0
for instance in top_cell.each_inst():
    if instance.cell_index in new_cells:
        array = instance.cell_inst
        steps = [array.a, array.b] if array.is_regular_array() else []
        if any(vector.x % grid or vector.y % grid for vector in [array.trans.disp, *steps]):
            off_grid += array.size()
if off_grid:
    fail(f"{off_grid} fill cells lie off the {grid * dbu * 1000:g} nm grid")

# Write
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out, options)  # noqa: F821
log(f"wrote {out}")  # noqa: F821
print(f"fill_chip: Metal2 fill added {(ring_area + core_area[2]) / die_area * 100:.2f}% of the die, "
      f"Metal3 {core_area[3] / die_area * 100:.2f}%, Metal5 {memory_area / die_area * 100:.2f}%")
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
log(f"peak memory {peak:.0f} MB")
