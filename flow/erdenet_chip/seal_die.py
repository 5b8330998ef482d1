# Die of a streamed GDS in um, as left bottom right top
# (klayout -zz -rd gds=FILE -rd top=CELL -r seal_die.py)

import sys

import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by klayout -rd
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"seal_die: no cell {top} in {gds}", file=sys.stderr)  # noqa: F821
    sys.exit(1)

# The stream writes the DEF's DIEAREA as one box on 189/4 of the top cell.
layer = layout.find_layer(189, 4)
shapes = top_cell.shapes(layer) if layer is not None else None
if shapes is None or shapes.size() != 1 or not next(shapes.each()).is_box():
    print("seal_die: the top cell holds no single die area box on 189/4", file=sys.stderr)
    sys.exit(1)

die = next(shapes.each()).dbox
print(f"{die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f}")
