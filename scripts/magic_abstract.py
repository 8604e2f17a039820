"""usage: magic_abstract.py IN.gds OUT.gds CELL... [--macro CELL...]

Copies a level's GDS for Magic with every placement of a named cell replaced
by the real shapes of that placement which the level's own shapes can reach,
painted flat into the level's top cell. A cell named after --macro (a kit
SRAM) gives its metals, vias and marker layers only.
"""

import sys
import time

import klayout.db as db

# Rule reach (um), twice the widest spacing that Magic's rules ask on these
# layers: 5 um for wide TopMetal2, 1.1 um for poly fill to the well.
REACH = 10.0
FRONT_REACH = 3.0

# Height of each layer in the stack, in half steps, so that a via sits
# between its two metals. Anything not listed is a front-end layer (0).
HEIGHT = {6: 1, 8: 2, 19: 3, 10: 4, 29: 5, 30: 6, 49: 7, 50: 8, 66: 9, 67: 10,
          125: 11, 126: 12, 133: 13, 134: 14}
# Marker layers (SRAM, digital, resistor and text ids, the cell outline)
# change how the shapes under them are judged but are never judged
# themselves. They give no reach and are kept wherever a kept shape lies.
MARKERS = {16, 24, 25, 26, 39, 41, 99, 111, 189}
MARKER_TYPES = {25, 29}
VIAS = {1: (0, 2), 3: (2, 4), 5: (4, 6), 7: (6, 8), 9: (8, 10), 11: (10, 12), 13: (12, 14)}


def height(info):
    return HEIGHT.get(info.layer, 0)


def marker(info):
    return info.layer in MARKERS or info.datatype in MARKER_TYPES


def say(text):
    print(f"magic_abstract: {text}", flush=True)


def main():
    arguments = sys.argv[3:]
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    split = arguments.index("--macro") if "--macro" in arguments else len(arguments)
    macros = set(arguments[split + 1:])
    started = time.time()
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"magic_abstract: {sys.argv[1]} has {len(tops)} top cells")
    top = tops[0]
    names = set(arguments[:split]) | macros
    cut_cells = {layout.cell(name).cell_index() for name in names if layout.cell(name) is not None}
    placements = [instance for instance in top.each_inst() if instance.cell_index in cut_cells]
    for instance in placements:
        if instance.is_regular_array():
            sys.exit(f"magic_abstract: {instance.cell.name} is placed as an array")
    reach = round(REACH / layout.dbu)
    layers = [index for index in layout.layer_indexes()]

    # own shapes near the placements
    windows = [instance.bbox().enlarged(2 * reach, 2 * reach) for instance in placements]
    own = {}
    for index in layers:
        region = db.Region()
        for box in windows:
            shapes = top.begin_shapes_rec_overlapping(index, box)
            shapes.unselect_cells(list(cut_cells))
            region += db.Region(shapes) & db.Region(box)
        if not region.is_empty():
            own[index] = region
    reached = {}
    for level in range(15):
        near = db.Region()
        for index, region in own.items():
            info = layout.get_info(index)
            if not marker(info) and abs(height(info) - level) <= 1:
                near += region
        reached[level] = near.sized(reach if level > 1 else round(FRONT_REACH / layout.dbu))
    say(f"own shapes near {len(placements)} placements read in {time.time() - started:.0f} s")

    kept = {index: db.Region() for index in layers}
    for cell_index in sorted(cut_cells):
        cell = layout.cell(cell_index)
        merged = {}
        for index in layers:
            region = db.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                merged[index] = region.merged()
        for instance in [instance for instance in placements if instance.cell_index == cell_index]:
            inverse = instance.cplx_trans.inverted()
            limit = db.Region(cell.bbox().enlarged(reach, reach))
            local = {level: region.transformed(inverse) & limit for level, region in reached.items()}

            # whole leaf cells where front-end shapes can meet
            front = db.Region() if cell.name in macros else local[0].merged()
            seed = {index: db.Region() for index in layers}
            leaf_count = 0
            if not front.is_empty():
                leaves = cell.begin_instances_rec_overlapping(front.bbox())
                leaves.region = front
                while not leaves.at_end():
                    child = leaves.inst_cell()
                    if child.is_leaf():
                        leaf_count += 1
                        transform = leaves.trans() * leaves.inst_trans()
                        for index in merged:
                            shapes = child.shapes(index)
                            if not shapes.is_empty():
                                seed[index].insert(db.Region(shapes).transformed(transform))
                    leaves.next()

            # whole polygons within reach, then the metals of every via kept
            for index, region in merged.items():
                info = layout.get_info(index)
                if marker(info) or (cell.name in macros and height(info) < 2):
                    continue
                seed[index] += region.interacting(local[height(info)])
            for index in merged:
                level = height(layout.get_info(index))
                if seed[index].is_empty():
                    continue
                for other in merged:
                    info = layout.get_info(other)
                    if cell.name in macros and height(info) < 2:
                        continue
                    if level in VIAS and height(info) in VIAS[level]:
                        seed[other] += merged[other].interacting(seed[index])
                    elif level == 1 and height(info) in (0, 2) and info.datatype == 0:
                        seed[other] += merged[other].interacting(seed[index])

            shapes = db.Region()
            for index in merged:
                if not marker(layout.get_info(index)):
                    shapes += seed[index]
            for index in merged:
                if marker(layout.get_info(index)):
                    seed[index] += merged[index].interacting(shapes)

            total = 0
            for index, region in merged.items():
                if seed[index].is_empty():
                    continue
                whole = region.interacting(seed[index])
                kept[index] += whole.transformed(instance.cplx_trans)
                total += whole.count()
            say(f"{cell.name} at {instance.trans}: {leaf_count} leaf cells, {total} polygons kept")
        del merged

    # replace the placements by the kept shapes
    for instance in placements:
        instance.delete()
    for index in cut_cells:
        if layout.is_valid_cell_index(index) and layout.cell(index).parent_cells() == 0:
            layout.prune_cell(index, -1)
    for index, region in kept.items():
        if not region.is_empty():
            top.shapes(index).insert(region.merged())
    options = db.SaveLayoutOptions()
    options.gds2_max_vertex_count = 4000
    layout.write(sys.argv[2], options)
    for index in layers:
        if not kept[index].is_empty():
            info = layout.get_info(index)
            say(f"layer {info.layer}/{info.datatype}: {kept[index].count()} polygons, "
                f"{kept[index].area() * layout.dbu ** 2:.0f} um2")
    say(f"written {sys.argv[2]} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
