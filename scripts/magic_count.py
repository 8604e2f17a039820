"""usage: magic_count.py select|report MARKERS MAG

Reads the markers that scripts/magic_drc.tcl wrote and the level's cell as
Magic saved it after the check. "select" prints the areas around the level's
error tiles, for Magic to name their rules; "report" counts every error by
rule and exits 1 on any error, on a tile without a rule, or on unreadable
input. For each rule the report also gives how many of the level's markers
lie wholly inside the kit's SRAM marker layer (SRAMID) of the checked GDS,
where the kit's KLayout rules judge some shapes by the SRAM's own rules and
Magic's rules do not read the marker. That count is information only: every
marker, inside the SRAM marker or not, counts against the check.
"""

import re
import sys

import klayout.db as db

RULE = re.compile(r"\(([^()]+)\)\s*$")
# The tiles in each square of this size (um) are named by one check of the
# area around them.
SQUARE = 100.0
MARGIN = 2.0
# the kit's SRAM marker layer
SRAMID = (25, 0)


def fail(text):
    print(f"magic_drc: FAIL {text}")
    sys.exit(1)


def microns(text):
    values = [float(value) for value in text.split()]
    if len(values) != 4:
        raise ValueError(text)
    return values


def box_of(values, scale):
    left, bottom, right, top = (round(value * scale) for value in values)
    return db.Box(min(left, right), min(bottom, top), max(left, right), max(bottom, top))


def read_markers(path):
    markers = {"counts": {}, "own": {}, "reasons": [], "times": {}, "end": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "LEVEL" and len(fields) == 3:
                markers["level"], markers["gds"] = fields[1], fields[2]
            elif kind == "STYLE" and len(fields) == 2:
                markers["style"] = fields[1]
            elif kind == "LAMBDA" and len(fields) == 2:
                markers["lambda"] = float(fields[1])
            elif kind == "SLICE" and len(fields) == 3:
                index, count = (int(value) for value in fields[1].split())
                left, right = (float(value) for value in fields[2].split())
                markers["slice"] = (index, count, left, right)
            elif kind == "TIME" and len(fields) == 3:
                markers["times"][fields[1]] = int(fields[2])
            elif kind == "COUNT" and len(fields) == 3:
                markers["counts"][fields[1]] = int(fields[2])
            elif kind == "OWN" and len(fields) == 4:
                markers["own"].setdefault(fields[1], []).append((microns(fields[2]), fields[3]))
            elif kind == "REASON" and len(fields) == 3:
                markers["reasons"].append((microns(fields[1]), fields[2]))
            elif kind == "END" and len(fields) == 2:
                markers["end"] = int(fields[1])
            else:
                raise ValueError(kind)
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line[:120]}")
    for key in ("level", "style", "lambda"):
        if key not in markers:
            fail(f"{path} has no {key} line")
    return markers


def read_tiles(path, markers):
    """Error tiles of the saved cell, in microns times the lambda scale."""
    tiles = []
    section = None
    units = 1.0
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            if line.startswith("<< "):
                section = line.strip("<> \n")
            elif line.startswith("magscale "):
                numerator, denominator = (int(value) for value in line.split()[1:3])
                units = denominator / numerator
            elif line.startswith("use "):
                section = None
            elif section in ("error_p", "error_s", "error_ps") and line.startswith("rect "):
                tiles.append(box_of(microns(line[5:]), 1))
    expected = markers["counts"].get(markers["level"], 0)
    if len(tiles) != expected:
        fail(f"{path} holds {len(tiles)} error tiles, Magic counted {expected} in {markers['level']}")
    scale = markers["lambda"] * units
    # A strip owns the tiles whose centre lies in it, so that strips side by
    # side count each tile once.
    if "slice" in markers:
        index, count, left, right = markers["slice"]
        last = index == count - 1
        tiles = [tile for tile in tiles
                 if left * scale <= tile.center().x and (tile.center().x < right * scale or last)]
    return tiles, scale


def sram_marker(gds, scale):
    """The SRAM marker's area of the checked GDS, in the tiles' units."""
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds} for the SRAM marker: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    index = layout.find_layer(*SRAMID)
    if index is None:
        return db.Region()
    region = db.Region(tops[0].begin_shapes_rec(index))
    return region.transformed(db.ICplxTrans(layout.dbu * scale)).merged()


def rule_of(reason):
    found = RULE.search(reason)
    return found.group(1) if found else reason


def report(markers, mag):
    level = markers["level"]
    if markers["end"] is None:
        fail("Magic did not finish: the markers have no END line")
    tiles, scale = read_tiles(mag, markers)
    times = markers["times"]
    print(f"magic_drc: {level}, style {markers['style']}, {markers['gds']}")
    if "slice" in markers:
        index, count, left, right = markers["slice"]
        print(f"magic_drc: strip {index + 1} of {count}, x from {left:.3f} to {right:.3f} um")
    print(f"magic_drc: read in {times.get('read', 0)} s, checked in {times.get('check', 0)} s, "
          f"done in {markers['end']} s")

    # every marker of a cell below the level, once a cell (in the first strip)
    rules = {}
    own = markers["own"] if markers.get("slice", (0,))[0] == 0 else {}
    for cell, errors in sorted(own.items()):
        for values, reason in errors:
            rules.setdefault(reason, []).append((values[1], values[0], cell, None))

    # the level's markers, each tile named by the reasons that touch it
    boxes = {}
    for values, reason in markers["reasons"]:
        boxes.setdefault(reason, set()).add(box_of(values, scale))
    tile_region = db.Region(tiles)
    tile_region.merged_semantics = False
    named = set()
    for reason, found in boxes.items():
        area = db.Region(list(found))
        area.merged_semantics = False
        touched = tile_region.interacting(area)
        for polygon in touched.each():
            named.add(polygon.bbox())
        for box in found:
            if not tile_region.interacting(db.Region(box)).is_empty():
                rules.setdefault(reason, []).append((box.bottom / scale, box.left / scale, level, box))
    unnamed = [tile for tile in tiles if tile not in named]
    sram = sram_marker(markers["gds"], scale) if rules else db.Region()
    for reason, places in sorted(rules.items(), key=lambda item: rule_of(item[0])):
        y, x, cell, _ = min(places, key=lambda place: place[:3])
        print(f"magic_drc: {rule_of(reason)}: {len(places)} markers, first at {cell} {x:.3f} {y:.3f} um: {reason}")
        inside = 0
        if not sram.is_empty():
            found = db.Region([box for _, _, _, box in places if box is not None])
            found.merged_semantics = False
            inside = found.inside(sram).count()
        print(f"magic_drc: {rule_of(reason)}: {inside} of them inside the kit's SRAM marker {SRAMID[0]}/{SRAMID[1]}, "
              f"{len(places) - inside} outside it or in a cell below the level")
    print(f"magic_drc: {len(tiles)} error tiles in {level}, {len(tiles) - len(unnamed)} of them named")
    if unnamed:
        tile = unnamed[0]
        fail(f"{level}: {len(unnamed)} error tiles without a rule, first at "
             f"{tile.left / scale:.3f} {tile.bottom / scale:.3f} um")

    errors = sum(len(places) for places in rules.values())
    if errors or tiles:
        print(f"magic_drc: FAIL {level}: {errors} markers of Magic's full rules")
        sys.exit(1)
    print(f"magic_drc: PASS {level}: no marker of Magic's full rules")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("select", "report"):
        sys.exit(__doc__)
    markers = read_markers(sys.argv[2])
    if sys.argv[1] == "select":
        tiles, scale = read_tiles(sys.argv[3], markers)
        side = round(SQUARE * scale)
        margin = round(MARGIN * scale)
        squares = {}
        for tile in tiles:
            key = (tile.left // side, tile.bottom // side)
            squares[key] = squares.get(key, db.Box()) + tile
        for key in sorted(squares):
            box = squares[key].enlarged(margin, margin)
            print(f"{box.left / scale:.3f} {box.bottom / scale:.3f} {box.right / scale:.3f} {box.top / scale:.3f}")
    else:
        report(markers, sys.argv[3])


if __name__ == "__main__":
    main()
