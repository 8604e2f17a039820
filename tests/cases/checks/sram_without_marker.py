"""usage: sram_without_marker.py IN.gds OUT.gds

Writes a copy of a kit SRAM's layout with the kit's SRAM marker layer
(SRAMID, 25/0) taken out and nothing else changed. The kit's KLayout rules
judge some shapes under that marker by the SRAM's own rules (Via1's Metal1
end-cap enclosure, V1.c1, among them), and Magic's rules do not read the
marker; the copy shows which markers the marker alone decides (checks,
section "Magic at the top"). The copy is a test input written from the kit's
file at run time and never kept in the repository.
"""

import sys

import klayout.db as db

SRAMID = (25, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    index = layout.find_layer(*SRAMID)
    if index is None:
        sys.exit(f"sram_without_marker: {sys.argv[1]} has no layer {SRAMID[0]}/{SRAMID[1]}")
    removed = 0
    for cell in layout.each_cell():
        removed += cell.shapes(index).size()
        cell.shapes(index).clear()
    if removed == 0:
        sys.exit(f"sram_without_marker: {sys.argv[1]} has no shape on {SRAMID[0]}/{SRAMID[1]}")
    layout.write(sys.argv[2])
    print(f"sram_without_marker: {removed} shapes of {SRAMID[0]}/{SRAMID[1]} taken out, written {sys.argv[2]}")


if __name__ == "__main__":
    main()
