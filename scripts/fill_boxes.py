"""Metal fill of one level, as boxes for scripts/fill_def.tcl.

Reads a level's merged GDS and writes each Metal1 to Metal5 fill shape
(datatype 22) that the GDS stage drew in the level's own top cell, one line
each: layer name and box in database units of 1 nm. Partitions and macros
below the top cell are not read. Usage: fill_boxes.py GDS TOP_CELL OUT
"""
import sys

import klayout.db as db

FILL = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def main(gds, top_name, out_name):
    layout = db.Layout()
    layout.read(gds)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"fill_boxes: {gds} has a database unit of {layout.dbu} um, not 0.001")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"fill_boxes: {gds} has no cell {top_name}")
    counts = {}
    with open(out_name, "w") as out:
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL)
            counts[name] = 0
            if index is None:
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1
    if sum(counts.values()) == 0:
        sys.exit(f"fill_boxes: no metal fill in {top_name} of {gds}")
    print("fill_boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
