"""usage: spacing_gds.py IN.gds OUT.gds

Copies a GDS with one Metal2 rectangle added in the top cell's own area,
0.20 um beside a straight Metal2 wire, against the 0.21 um of rule M2.b.
"""

import sys

import klayout.db as db

METAL2 = 10
GAP = 0.20
WIDTH = 0.20
LENGTH = 1.0
# nothing else within this distance of the new rectangle, so that it breaks
# M2.b alone (fill keeps 0.42 um from metal)
CLEAR = 0.6
BLOCK_MARGIN = 5.0


def blocks(top):
    boxes = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13_") or name == "ifp_partition":
            boxes.insert(instance.bbox())
    return boxes


def metal2_near(layout, top, box):
    found = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == METAL2:
            found.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    dbu = layout.dbu
    wire_layer = layout.find_layer(METAL2, 0)
    if wire_layer is None:
        sys.exit("spacing_gds: no Metal2 drawing layer")
    keep_out = blocks(top).sized(round(BLOCK_MARGIN / dbu))
    die = top.bbox()

    gap, width, length, clear = (round(value / dbu) for value in (GAP, WIDTH, LENGTH, CLEAR))
    found = None
    for shape in top.shapes(wire_layer).each():
        if shape.is_text():
            continue
        wire = shape.bbox()
        if wire.width() != width or wire.height() < 3 * length:
            continue
        middle = wire.center().y
        added = db.Box(wire.right + gap, middle - length // 2, wire.right + gap + width, middle + length // 2)
        around = added.enlarged(clear, clear)
        if not die.contains(around.p1) or not die.contains(around.p2):
            continue
        if not (keep_out & db.Region(around)).is_empty():
            continue
        others = metal2_near(layout, top, around) - db.Region(wire)
        if (others & db.Region(around)).is_empty():
            found = wire, added
            break
    if found is None:
        sys.exit(f"spacing_gds: no free place beside a Metal2 wire of {top.name}")

    wire, added = found
    top.shapes(wire_layer).insert(added)
    layout.write(sys.argv[2])
    print(f"spacing_gds: Metal2 {added.width() * dbu:.2f} x {added.height() * dbu:.2f} um at "
          f"({added.left * dbu:.3f}, {added.bottom * dbu:.3f}) in {top.name}, {GAP:.2f} um east of the wire "
          f"at x {wire.left * dbu:.3f} to {wire.right * dbu:.3f} um (M2.b, 0.21 um)")


if __name__ == "__main__":
    main()
