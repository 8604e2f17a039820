"""usage: spacing_tiny.py GAP_UM OUT.gds

Writes a small cell named ifp_partition with two Metal2 wires GAP_UM apart,
for the Magic check's failing case (rule M2.b asks 0.21 um).
"""

import sys

import klayout.db as db

METAL2 = (10, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gap = float(sys.argv[1])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ifp_partition")
    layer = layout.layer(*METAL2)
    width = 0.2
    length = 5.0
    top.shapes(layer).insert(db.DBox(0.0, 0.0, length, width))
    top.shapes(layer).insert(db.DBox(0.0, width + gap, length, 2 * width + gap))
    layout.write(sys.argv[2])
    print(f"spacing_tiny: two Metal2 wires {gap:.3f} um apart in {sys.argv[2]}")


if __name__ == "__main__":
    main()
