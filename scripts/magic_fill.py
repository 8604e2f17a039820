"""usage: magic_fill.py GDS CELL...

Prints the TopMetal1 and TopMetal2 fill of each named cell of the GDS, one
rectangle a line in microns, for Magic to paint into that cell's abstract.
A cell that the GDS does not hold prints nothing.
"""

import sys

import klayout.db as db

# GDS layer of the fill, and Magic's type for it
FILL = {(126, 22): "m6fill", (134, 22): "m7fill"}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    for name in sys.argv[2:]:
        cell = layout.cell(name)
        if cell is None:
            continue
        for (layer, datatype), kind in FILL.items():
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            region = db.Region(cell.begin_shapes_rec(index))
            for polygon in region.decompose_trapezoids_to_region().each():
                box = polygon.bbox()
                if not polygon.is_box():
                    sys.exit(f"magic_fill: {name} holds fill on {layer}/{datatype} that is not a rectangle")
                print(f"{name}\t{kind}\t{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                      f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}")


if __name__ == "__main__":
    main()
