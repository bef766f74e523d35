# Read back the stream with KLayout

import re
import sys

import pya

path = gds  # noqa: F821, set by -rd
print(f"views: read back {path}", flush=True)
layout = pya.Layout()
layout.read(path)

# One top cell with the block's outline
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "greylock_dbe":
    sys.exit(f"views: top cells {[cell.name for cell in tops]}, expected greylock_dbe alone")
top = tops[0]
size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read())  # noqa: F821
box = top.dbbox()
if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 or abs(box.right - float(size[1])) > 0.005 \
        or abs(box.top - float(size[2])) > 0.005:
    sys.exit(f"views: outline {box} differs from the abstract's {size[1]} by {size[2]} um")

# Nothing on TopMetal2 (layer 134), which is the chip's
shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 134:
        shapes += sum(1 for _ in top.begin_shapes_rec(index))
if shapes:
    sys.exit(f"views: {shapes} shapes on TopMetal2")
print(f"views: {top.name} {box.width():.2f} by {box.height():.2f} um, {layout.cells()} cells, TopMetal2 free", flush=True)
