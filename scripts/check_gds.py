"""usage: check_gds.py LEVEL GDS DEF

Fails unless the GDS holds the routed DEF's design with every cell merged:
one top cell named LEVEL, as many instances of the DEF's masters in it as the
DEF has components, and a layout for every master that the DEF places.
"""

import re
import sys

import klayout.db as db

# the memories' own GDS holds a few empty bit-cell kit cells
KIT_PLACEHOLDER = re.compile(r"RM_IHPSG13_\dP_BITKIT_")


def components(def_file):
    masters = {}
    count = 0
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- \S+ (\S+)", line)
                if found:
                    masters[found.group(1)] = masters.get(found.group(1), 0) + 1
                    count += 1
    return masters, count


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    level, gds_file, def_file = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_file)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"{len(tops)} top cells ({', '.join(tops[:3])}), expected {level} alone")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not KIT_PLACEHOLDER.match(cell.name)]
    if empty:
        faults.append(f"{len(empty)} cells without layout, such as {empty[0]}")

    masters, count = components(def_file)
    if count == 0:
        faults.append(f"no components read from {def_file}")
    missing = [name for name in masters if layout.cell(name) is None or layout.cell(name).is_empty()]
    if missing:
        faults.append(f"{len(missing)} masters of the DEF without layout, such as {missing[0]}")
    top = layout.cell(level)
    placed = 0
    if top is not None:
        for instance in top.each_inst():
            if instance.cell.name in masters:
                placed += instance.size()
    if placed != count:
        faults.append(f"{placed} instances of the DEF's masters in {level}, the DEF places {count}")

    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        sys.exit(1)
    print(f"gds: {level} holds the DEF's {count} instances of {len(masters)} masters, each with its layout")


main()
