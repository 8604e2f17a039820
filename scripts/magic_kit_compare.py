"""usage: magic_kit_compare.py LAYOUT.gds CELL RULE DRAWN.lyrdb WITHOUT.lyrdb MARKERS.txt...

Holds the markers of one rule that the project's Magic check found inside
the placement of a kit cell (markers.txt of scripts/magic_drc.tcl, in the
level's microns) to two runs of the kit's KLayout deck on that cell: DRAWN
on the kit's layout as drawn (hierarchical or flat, since only its having no
marker of the rule is read), and WITHOUT, a flat run in the cell's microns
on a copy with the kit's SRAM marker layer taken out
(tests/cases/checks/sram_without_marker.py). Each Magic marker is placed
into the cell's frame and counted as matched when it lies within 0.05 um of
a marker of the rule in WITHOUT. Prints the counts and exits 1 unless DRAWN
has no marker of the rule, WITHOUT has some, and every Magic marker inside
the placement is matched, so that an empty or unread input never reads as
agreement (checks, section "Magic at the top").
"""

import re
import sys

import klayout.db as db
import klayout.rdb as rdb

NEAR = 0.05
SCALE = 1000.0


def fail(text):
    print(f"magic_kit_compare: FAIL {text}")
    sys.exit(1)


def read_markers(path, rule):
    """The markers of one rule in a KLayout report, as boxes in nanometres."""
    report = rdb.ReportDatabase()
    try:
        report.load(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    categories = [category for category in report.each_category() if category.name() == rule]
    if not categories:
        fail(f"{path} has no category {rule}")
    markers = db.Region()
    markers.merged_semantics = False
    for item in report.each_item_per_category(categories[0].rdb_id()):
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                fail(f"{path}: a marker of {rule} of a kind this script does not read")
            markers.insert(db.Box(round(box.left * SCALE), round(box.bottom * SCALE),
                                  round(box.right * SCALE), round(box.top * SCALE)))
    return markers


def read_magic(paths, rule):
    """The distinct markers of one rule that the Magic check named, in the
    level's microns (strips side by side name the markers of their overlap
    twice)."""
    pattern = re.compile(r"\(" + re.escape(rule) + r"\b")
    found = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not any(line.startswith("END\t") for line in lines):
            fail(f"{path} has no END line: Magic did not finish")
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "REASON" and len(fields) == 3 and pattern.search(fields[2]):
                found.add(tuple(float(value) for value in fields[1].split()))
    return [db.DBox(*values) for values in sorted(found)]


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    gds, cell_name, rule, drawn, without = sys.argv[1:6]
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    placements = [instance for instance in tops[0].each_inst() if instance.cell.name == cell_name]
    if len(placements) != 1:
        fail(f"{gds} places {cell_name} {len(placements)} times, not once")
    placement = placements[0]
    to_cell = placement.dcplx_trans.inverted()
    outline = placement.dbbox()

    if not read_markers(drawn, rule).is_empty():
        fail(f"the kit's deck reports {rule} on {cell_name} as drawn ({drawn})")
    kit = read_markers(without, rule)
    if kit.is_empty():
        fail(f"{without} holds no marker of {rule}")
    print(f"magic_kit_compare: the kit's deck: no {rule} marker on {cell_name} as drawn, "
          f"{kit.count()} without its SRAM marker layer")

    magic = read_magic(sys.argv[6:], rule)
    inside = [to_cell * box for box in magic if outline.contains(box.center())]
    print(f"magic_kit_compare: {len(magic)} Magic markers of {rule}, {len(inside)} inside {cell_name} "
          f"at {outline.left:.2f} {outline.bottom:.2f} um")
    if not inside:
        fail(f"no Magic marker of {rule} inside {cell_name}")
    near = round(NEAR * SCALE)
    unmatched = []
    for box in inside:
        probe = db.Region(db.Box(round(box.left * SCALE), round(box.bottom * SCALE),
                                 round(box.right * SCALE), round(box.top * SCALE)).enlarged(near, near))
        if kit.interacting(probe).is_empty():
            unmatched.append(box)
    print(f"magic_kit_compare: {len(inside) - len(unmatched)} of them within {NEAR} um of a marker "
          f"of the kit's deck on the copy, {len(unmatched)} not")
    for box in unmatched[:10]:
        print(f"magic_kit_compare: unmatched at {box.left:.3f} {box.bottom:.3f} um in the cell")
    if unmatched:
        fail(f"{len(unmatched)} Magic markers of {rule} with no marker of the kit's deck")
    print(f"magic_kit_compare: PASS every Magic marker of {rule} inside {cell_name} is one that "
          f"the kit's deck gives once the SRAM marker layer is taken out")


if __name__ == "__main__":
    main()
