# ------------------------------------------------------------------------------
# mask_m2_added.py
# Engine GDS with one M2 shape added
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r tests/faults/mask_m2_added.py -rd gds=IN.gds -rd out=OUT.gds
#
# A 0.288 x 0.018 um box is drawn in the top cell at the first place along the
# die's middle row that no M2 shape touches, so that the whole box shows in
# the XOR.

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
metal = layout.find_layer(20, 0)
if metal is None:
    raise SystemExit(f"{gds} has no M2")

length = round(0.288 / layout.dbu)
width = round(0.018 / layout.dbu)
outline = top.bbox()
row = outline.center().y
for left in range(outline.left + length, outline.right - 2 * length, 2 * length):
    box = pya.Box(left, row, left + length, row + width)
    if pya.Region(top.begin_shapes_rec_touching(metal, box)).is_empty():
        break
else:
    raise SystemExit(f"no free place for an M2 box in {gds}")

top.shapes(metal).insert(box)
layout.write(out)
print(f"mask_m2_added: M2 box {box.to_dtype(layout.dbu)} in {top.name}, written to {out}")
