"""usage: magic_count.py select|report MARKERS MAG [LIMIT]

Reads the markers that scripts/magic_drc.tcl wrote and the level's cell as
Magic saved it after the check. "select" prints areas around the level's
error tiles that are not an abstract's own error, for Magic to name their
rules; "report" counts every error by rule and exits 1 on any error or
unreadable input.
"""

import re
import sys

import klayout.db as db

RULE = re.compile(r"\(([^()]+)\)\s*$")
# Tiles closer than this (um) are named by one check of the area around
# them, which takes about as long as the first check of that area.
GROUP = 20.0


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
    markers = {"fill": 0, "abstracts": [], "counts": {}, "own": {}, "reasons": [], "times": {}, "end": None}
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
            elif kind == "ABSTRACT" and len(fields) == 2:
                markers["abstracts"].append(fields[1])
            elif kind == "FILL" and len(fields) == 2:
                markers["fill"] = int(fields[1])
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


def read_cell(path, abstracts):
    """Error tiles of the saved cell, the placements of the abstracts, and
    the number of the cell's units in a lambda (from its magscale line)."""
    tiles = []
    uses = []
    section = None
    use = None
    units = 1.0
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with text:
        for line in text:
            if line.startswith("<< "):
                section = line.strip("<> \n")
                use = None
            elif line.startswith("magscale "):
                numerator, denominator = (int(value) for value in line.split()[1:3])
                units = denominator / numerator
            elif line.startswith("use "):
                section = None
                name = line.split()[1]
                use = {"cell": name} if name in abstracts else None
                if use:
                    uses.append(use)
            elif section in ("error_p", "error_s", "error_ps") and line.startswith("rect "):
                tiles.append(box_of(microns(line[5:]), 1))
            elif use is not None and line.startswith("transform "):
                use["transform"] = [int(value) for value in line.split()[1:]]
            elif use is not None and line.startswith("array "):
                fail(f"{path}: the abstract {use['cell']} is placed as an array, which is not read")
    for use in uses:
        if len(use.get("transform", [])) != 6:
            fail(f"{path}: a placement of {use['cell']} has no transform")
    return tiles, uses, units


def placed(box, transform):
    a, b, c, d, e, f = transform
    corners = [(box.left, box.bottom), (box.right, box.top)]
    xs = [a * x + b * y + c for x, y in corners]
    ys = [d * x + e * y + f for x, y in corners]
    return db.Box(min(xs), min(ys), max(xs), max(ys))


def classify(markers, mag):
    """Splits the level's error tiles into the abstracts' own and the rest.

    Magic repeats a cell's own errors in its parent wherever the parent's
    shapes come within the rule halo, so an abstract's own errors (a kit
    macro's pins below the minimum area, say) appear in the level as well.
    A tile of the level that lies wholly inside the own errors of one
    abstract placement is counted as that abstract's.
    """
    level = markers["level"]
    tiles, uses, units = read_cell(mag, set(markers["abstracts"]))
    scale = markers["lambda"] * units
    expected = markers["counts"].get(level, 0)
    if len(tiles) != expected:
        fail(f"{mag} holds {len(tiles)} error tiles, Magic counted {expected} in {level}")
    own = []
    for use in uses:
        boxes = [placed(box_of(values, scale), use["transform"]) for values, _ in markers["own"].get(use["cell"], [])]
        if boxes:
            own.append((use["cell"], db.Region(boxes).merged()))
    excused = {}
    rest = []
    for tile in tiles:
        for cell, region in own:
            if (db.Region(tile) - region).is_empty():
                excused[cell] = excused.get(cell, 0) + 1
                break
        else:
            rest.append(tile)
    return rest, excused, uses, scale


def rule_of(reason):
    found = RULE.search(reason)
    return found.group(1) if found else reason


def report(markers, mag):
    level = markers["level"]
    if markers["end"] is None:
        fail("Magic did not finish: the markers have no END line")
    rest, excused, uses, scale = classify(markers, mag)
    times = markers["times"]
    print(f"magic_drc: {level}, style {markers['style']}, {markers['gds']}")
    print(f"magic_drc: read in {times.get('read', 0)} s, checked in {times.get('check', 0)} s, "
          f"done in {markers['end']} s")
    if markers["fill"]:
        print(f"magic_drc: {markers['fill']} fill rectangles painted into the abstracts")
    placements = {}
    for use in uses:
        placements[use["cell"]] = placements.get(use["cell"], 0) + 1
    for cell in markers["abstracts"]:
        own = {}
        for _, reason in markers["own"].get(cell, []):
            own[rule_of(reason)] = own.get(rule_of(reason), 0) + 1
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(own.items())) or "none"
        print(f"magic_drc: abstract {cell}, {placements.get(cell, 0)} placed, own errors {text}, "
              f"{excused.get(cell, 0)} repeated in {level} and not counted")

    rules = {}
    for cell, errors in sorted(markers["own"].items()):
        if cell in markers["abstracts"]:
            continue
        for values, reason in errors:
            rules.setdefault(reason, []).append((values[1], values[0], cell))
    areas = {}
    for values, reason in markers["reasons"]:
        areas.setdefault(reason, db.Region()).insert(box_of(values, scale))
    tiles = db.Region(rest)
    tiles.merged_semantics = False
    named = set()
    for reason, area in areas.items():
        for polygon in tiles.interacting(area).each():
            tile = polygon.bbox()
            named.add(tile)
            rules.setdefault(reason, []).append((tile.bottom / scale, tile.left / scale, level))
    unnamed = [tile for tile in rest if tile not in named]
    for reason, places in sorted(rules.items(), key=lambda item: rule_of(item[0])):
        y, x, cell = min(places)
        print(f"magic_drc: {rule_of(reason)}: {len(places)} markers, first at {cell} {x:.3f} {y:.3f} um: {reason}")
    if unnamed:
        tile = unnamed[0]
        print(f"magic_drc: {len(unnamed)} markers of {level} without a rule named, first at "
              f"{tile.left / scale:.3f} {tile.bottom / scale:.3f} um")

    errors = len(rest) + sum(len(boxes) for cell, boxes in markers["own"].items() if cell not in markers["abstracts"])
    if errors:
        print(f"magic_drc: FAIL {level}: {errors} markers of Magic's full rules")
        sys.exit(1)
    print(f"magic_drc: PASS {level}: no marker of Magic's full rules outside the abstracts' own errors")


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("select", "report"):
        sys.exit(__doc__)
    markers = read_markers(sys.argv[2])
    if sys.argv[1] == "select":
        limit = int(sys.argv[4]) if len(sys.argv) == 5 else 20
        rest, _, _, scale = classify(markers, sys.argv[3])
        near = round(GROUP * scale)
        groups = db.Region([tile.enlarged(near, near) for tile in rest]).merged()
        # small groups first, since a lone fault is cheap to name
        for box in sorted((polygon.bbox() for polygon in groups.each()), key=lambda box: box.area())[:limit]:
            # a long group is named near its first tile only
            if max(box.width(), box.height()) > 4 * near:
                first = min((tile for tile in rest if box.contains(tile.center())), key=lambda tile: (tile.bottom, tile.left))
                box = first.enlarged(near // 4, near // 4)
            print(f"{box.left / scale:.3f} {box.bottom / scale:.3f} {box.right / scale:.3f} {box.top / scale:.3f}")
    else:
        report(markers, sys.argv[3])


if __name__ == "__main__":
    main()
