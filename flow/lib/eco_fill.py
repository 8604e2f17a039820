"""usage: eco_fill.py BASE.gds DRAWN.gds OUT.gds

A metal-only change keeps the masks below Metal1, fill included. The top
cell of DRAWN (the changed layout with fill drawn anew) takes its shapes
below Metal1 from the base's top cell, and keeps its own from Metal1 up.
"""

import sys

import klayout.db as db

# Metal1 to TopMetal2 and the vias between them, every datatype
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = db.Layout()
    base.read(sys.argv[1])
    drawn = db.Layout()
    drawn.read(sys.argv[2])
    base_top, top = base.top_cell(), drawn.top_cell()
    if base_top.name != top.name:
        sys.exit(f"eco_fill: top cells {base_top.name} and {top.name} differ")

    removed = 0
    for index in drawn.layer_indexes():
        if drawn.get_info(index).layer not in METAL_LAYERS:
            removed += top.shapes(index).size()
            top.shapes(index).clear()
    copied = 0
    for index in base.layer_indexes():
        info = base.get_info(index)
        if info.layer in METAL_LAYERS:
            continue
        target = drawn.layer(info)
        for shape in base_top.shapes(index).each():
            top.shapes(target).insert(shape)
            copied += 1

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    drawn.write(sys.argv[3], save)
    print(f"eco_fill: {top.name}: {removed} shapes below Metal1 of the drawn layout replaced by the base's {copied}")


if __name__ == "__main__":
    main()
