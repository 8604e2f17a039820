"""usage: move_gds_cell.py IN.gds OUT.gds

Copies a GDS with the first standard cell placed in the top cell moved one
site (0.48 um) east, for the base layer check's failing case.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("sg13g2_") and "fill" not in name:
            instance.transform(db.Trans(round(0.48 / layout.dbu), 0))
            print(f"move_gds_cell: one {name} of {top.name} 0.48 um east")
            break
    else:
        sys.exit("move_gds_cell: no standard cell in the top cell")
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
