# ============================================================================
# fill_boxes.py
# Metal fill boxes of a streamed GDS, for extraction
# ============================================================================

# klayout -zz -r flow/fill_boxes.py -rd gds=GDS -rd boxes=TXT
#
# Each line of the output holds a layer name and a box in nanometres, the
# database unit of the routed database.

import sys

import pya

design = "clew_dms"
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
fill_datatype = 22

layout = pya.Layout()
layout.read(gds)
if abs(layout.dbu - 0.001) > 1e-9:
    print(f"fill_boxes: {gds} has a database unit of {layout.dbu} um, not 1 nm")
    sys.exit(1)
top = layout.cell(design)
if top is None:
    print(f"fill_boxes: {gds} has no cell {design}")
    sys.exit(1)

# Fill lies in the top cell as loose boxes
errors = 0
with open(boxes, "w") as output:
    for name, number in metals:
        index = layout.find_layer(number, fill_datatype)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    print(f"fill_boxes: {name} fill shape {shape} is not a box")
                    errors += 1
                    continue
                box = shape.box
                output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        print(f"fill_boxes: {name} {count} boxes")
        if count == 0:
            print(f"fill_boxes: {gds} has no {name} fill")
            errors += 1

sys.exit(1 if errors else 0)
