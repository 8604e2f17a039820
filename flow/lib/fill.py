import json
import multiprocessing
import os
import re
import subprocess
import time

import klayout.db as db

FILL = 22
NOFILL = 23
PIN = 2
CONT = 6
GATPOLY = 5
ACTIV = 1
NSD_BLOCK = (7, 21)
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

# track pitch of flow/lib/tracks.tcl
TRACK_PITCH = 0.48
TILE = 96.0

layout = None
top = None
plans = {}
job = {}


def read_rules():
    # rule table, as the main deck reads it
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    technology = os.path.join(decks, "..", "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    table = {}
    for path in [os.path.join(decks, "sg13g2_tech_default.json"), technology]:
        if os.path.exists(path):
            with open(path) as text:
                table.update(json.load(text)["drc_rules"])

    # The extra deck checks the fill's own widths and spaces with figures of
    # its own, some below the rule table's (MFil_b 0.6, MFil_a1 2.0), so
    # these are read from the deck's rule descriptions.
    extra = {}
    with open(os.path.join(decks, "sg13g2_maximal.drc")) as text:
        for name, value in re.findall(r'output\("(\w+\.\w+)", "[^"]*= ([\d.]+)"\)', text.read()):
            extra[name] = float(value)
    return table, extra


def read_setup(level, values):
    # one Tcl expression a value, read in the level's setup
    lines = ["source $env(KIT_DIR)/kit.tcl", f"source $env(FLOW_DIR)/{level}/setup.tcl"]
    lines += [f"puts [{value}]" for value in values]
    answer = subprocess.run(["tclsh", "/dev/stdin"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    if answer.returncode != 0:
        raise SystemExit(f"fill: cannot read the setup of {level}: {answer.stderr.strip()}")
    return answer.stdout.split("\n")[:len(values)]


def read_settings(level):
    names = ["reserved_layer", "reserved_every", "reserved_phase"]
    words = read_setup(level, ["set kit(reserved_layer)", "set kit(reserved_every)", "set kit(reserved_phase)"])
    settings = dict(zip(names, words))
    for name in names[1:]:
        settings[name] = float(settings[name])

    # Every top that places this level as a partition, found by the level's
    # abstract among its own, crosses it with its TopMetal2 straps.
    settings["tops"] = []
    flow = os.environ["FLOW_DIR"]
    for name in sorted(os.listdir(flow)):
        if name == level or not os.path.isfile(os.path.join(flow, name, "setup.tcl")):
            continue
        abstracts, = read_setup(name, ["lmap lef $design(extra_lefs) {file tail $lef}"])
        if f"{level}.lef" not in abstracts.split():
            continue
        # A top whose setup gives no phase has its straps a quarter pitch above
        # its origin and its partitions standing on its strip, as the block's.
        phase, width, pitch = read_setup(name, [
            "expr {[info exists design(partition_strap_phase)] ? $design(partition_strap_phase)"
            " : $design(top_strap_pitch) / 4 - ($design(strip_height) + $design(margin_y))}",
            "set design(top_strap_width)", "set design(top_strap_pitch)"])
        settings["tops"].append({"name": name, "phase": float(phase), "strap_width": float(width),
                                 "strap_pitch": float(pitch)})
    return settings


def um(value):
    return round(value / layout.dbu)


def metal_plan(name, layer, table, extra):
    number = name[-1]
    return {
        "layer": layer,
        "width": extra[f"M{number}Fil.a1"],
        "space": extra[f"M{number}Fil.b"],
        "largest": table["MFil_a2"],
        "keep": [
            (layer, None, table["MFil_c"]),
            (TRANS, None, extra[f"M{number}Fil.d"]),
            (NO_METAL_FILL, None, 0.0),
            (layer, [NOFILL], 0.0),
        ],
        "pins": True,
    }


def make_plans(table, extra, settings):
    # active and poly
    plans["Activ"] = {
        "layer": ACTIV,
        "width": extra["AFil.a1"],
        "space": extra["AFil.b"],
        "largest": extra["AFil.a"],
        "keep": [
            (ACTIV, None, table["AFil_c1"]),
            (CONT, None, table["AFil_c"]),
            (GATPOLY, None, table["AFil_c"]),
            (NWELL, None, table["AFil_d"]),
            (NBULAY, None, table["AFil_d"]),
            (TRANS, None, table["AFil_e"]),
            (PWELL_BLOCK[0], [PWELL_BLOCK[1]], extra["AFil.i"]),
            (ACTIV, [NOFILL], 0.0),
        ],
        "outlines": True,
    }

    # poly fill keeps the same distance from the Activ fill, so that the two
    # fills never cross
    plans["GatPoly"] = {
        "layer": GATPOLY,
        "width": extra["GFil.b"],
        "space": extra["GFil.c"],
        "largest": extra["GFil.a"],
        "keep": [
            (ACTIV, None, table["GFil_d"]),
            (GATPOLY, None, table["GFil_d"]),
            (CONT, None, table["GFil_d"]),
            (PSD, None, table["GFil_d"]),
            (NSD_BLOCK[0], [NSD_BLOCK[1]], table["GFil_d"]),
            (SALBLOCK, None, table["GFil_d"]),
            (NWELL, None, table["GFil_e"]),
            (NBULAY, None, table["GFil_e"]),
            (TRANS, None, extra["GFil.f"]),
            (GATPOLY, [NOFILL], 0.0),
        ],
        "after": ("Activ", table["GFil_d"]),
        "outlines": True,
    }

    # metal1 to metal5
    for name, layer in METALS.items():
        plans[name] = metal_plan(name, layer, table, extra)

    # Metal5 is open above the memories, where the densest fill would come
    # near the window maximum, so it takes the kit's own pattern of 5 x 2 um
    # boxes 1.2 um apart.
    plans["Metal5"]["pattern"] = (table["MFil_size_x"], table["MFil_size_y"], table["MFil_space"])

    # The chip's wire on a reserved track has the layer's minimum width, and
    # fill keeps its own spacing from that wire. Tiles start on a track, so
    # that their seams fall inside the reserved bands.
    period = TRACK_PITCH * settings["reserved_every"]
    centre = TRACK_PITCH * settings["reserved_phase"]
    half = table["Mn_a"] / 2 + table["MFil_c"]
    reserved = plans[settings["reserved_layer"]]
    reserved["bands"] = [("x", centre, period, half)]
    reserved["columns"] = period - 2 * half
    reserved["origin"] = (centre, 0.0)
    reserved["tile"] = (round(TILE / period) * period, TILE)

    # top metals
    for name, layer in TOP_METALS.items():
        prefix = "TM1" if name == "TopMetal1" else "TM2"
        plans[name] = {
            "layer": layer,
            "width": extra[f"{prefix}Fil.a"],
            "space": extra[f"{prefix}Fil.b"],
            "largest": table[f"{prefix}Fil_a1"],
            "keep": [
                (layer, None, table[f"{prefix}Fil_c"]),
                (TRANS, None, extra[f"{prefix}Fil.d"]),
                (NO_METAL_FILL, None, 0.0),
                (layer, [NOFILL], 0.0),
            ],
        }

    # In a partition, TopMetal2 fill keeps clear of the supply straps of every
    # top that places it, which cross it from edge to edge every half pitch,
    # one net after the other, at the phase that the top's setup gives above
    # the partition's origin. Tops whose straps fall on the same bands add no
    # more.
    straps = plans["TopMetal2"]
    for top_level in settings["tops"]:
        step = top_level["strap_pitch"] / 2
        half = top_level["strap_width"] / 2 + table["TM2Fil_c"]
        band = ("y", top_level["phase"] % step, step, half)
        if not any(same_band(band, other) for other in straps.get("bands", [])):
            straps.setdefault("bands", []).append(band)
    if "bands" in straps:
        centre, step = straps["bands"][0][1:3]
        straps["origin"] = (0.0, centre)
        straps["tile"] = (TILE, round(TILE / step) * step)

    for plan in plans.values():
        plan["boxes"] = box_sizes(plan)
        plan["edge"] = max(distance for _, _, distance in plan["keep"])


def same_band(first, second):
    return first[0] == second[0] and all(abs(a - b) < 1e-6 for a, b in zip(first[1:], second[1:]))


def box_sizes(plan):
    if "pattern" in plan:
        width, height, space = plan["pattern"]
        return [(width, height, space), (height, width, space)]

    # largest first, then down in fifths
    steps = 5
    sides = {plan["width"]}
    for step in range(1, steps + 1):
        side = round(plan["largest"] * step / steps, 3)
        if side >= plan["width"]:
            sides.add(side)
    sides = sorted(sides, reverse=True)
    across = sides
    if "columns" in plan:
        across = sorted({min(side, plan["columns"]) for side in sides}, reverse=True)
    sizes = [(x, y) for x in across for y in sides]
    sizes.sort(key=lambda size: (-size[0] * size[1], -size[0]))
    return [(x, y, plan["space"]) for x, y in sizes]


def shapes_of(layer, datatypes, box):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        if datatypes is None and info.datatype in (FILL, NOFILL):
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region


def bands(area, direction, centre, period, half):
    region = db.Region()
    low, high = (area.left, area.right) if direction == "x" else (area.bottom, area.top)
    step = int((low * layout.dbu - centre) // period)
    while um(centre + step * period - half) < high:
        first, last = um(centre + step * period - half), um(centre + step * period + half)
        if last > low:
            if direction == "x":
                region.insert(db.Box(first, area.bottom, last, area.top))
            else:
                region.insert(db.Box(area.left, first, area.right, last))
        step += 1
    return region


def free_area(plan, tile):
    die = job["die"]
    search = tile.enlarged(um(plan["edge"] + 1.0), um(plan["edge"] + 1.0))

    # tile and die insets
    grid = job["grid"]
    inset = -(-um(plan["space"]) // (2 * grid)) * grid
    inner = tile.enlarged(-inset, -inset) & die.enlarged(-um(plan["edge"]), -um(plan["edge"]))
    if inner.empty():
        return db.Region()

    # cells and macros
    blocked = db.Region()
    space = um(plan["space"])
    for instance in top.each_overlapping_inst(search):
        blocks = plan["layer"] in job["macro_layers"].get(instance.cell.name, ())
        if plan.get("outlines") or blocks:
            blocked.insert(instance.bbox().enlarged(space, space))
    if (db.Region(inner) - blocked).is_empty():
        return db.Region()

    # keep-outs, sized square
    for layer, datatypes, distance in plan["keep"]:
        region = shapes_of(layer, datatypes, search)
        if distance > 0:
            region = region.sized(um(distance), um(distance), 4)
        blocked += region

    if "pins" in plan:
        blocked += job["pins"] & db.Region(search)
    for band in plan.get("bands", []):
        blocked += bands(search, *band)
    if "after" in plan:
        name, distance = plan["after"]
        blocked += (job["placed"][name] & db.Region(search)).sized(um(distance), um(distance), 4)
    return db.Region(inner) - blocked


def pack(plan, free):
    # Packing runs on the kit's 5 nm drawing grid, so that every corner
    # lands on it whatever origin the fill picks in each gap.
    grid = job["grid"]
    region = free.scaled_and_snapped(1, 1, grid, 1, 1, grid)
    scratch = db.Layout()
    scratch.dbu = layout.dbu * grid
    target = scratch.layer(1, 0)
    holder = scratch.create_cell("tile")
    for width, height, gap in plan["boxes"]:
        if region.is_empty():
            break
        box = db.Box(0, 0, um(width) // grid, um(height) // grid)
        space = -(-um(gap) // grid)
        cell = scratch.create_cell(f"box_{width}_{height}")
        cell.shapes(target).insert(box)
        parts = db.Region()
        untouched = db.Region()
        holder.fill_region(region, cell.cell_index(), box, db.Vector(box.width() + space, 0),
                           db.Vector(0, box.height() + space), None, parts, db.Vector(space, space), untouched)
        region = parts + untouched
    holder.flatten(-1, True)
    boxes = db.Region()
    for shape in holder.shapes(target).each():
        box = shape.box
        boxes.insert(db.Box(box.left * grid, box.bottom * grid, box.right * grid, box.top * grid))

    # Each part of a gap gets its own origin, so boxes on either side of a
    # neck can come closer than their spacing: both boxes of such a pair are
    # dropped, as is a box that the grid moved out of its gap.
    crowded = boxes.space_check(um(plan["space"])).edges()
    boxes = boxes.not_interacting(crowded).inside(free)
    return [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in boxes.each())]


def fill_tile(task):
    name, tile = task
    plan = plans[name]
    free = free_area(plan, tile)
    drawn = (shapes_of(plan["layer"], [0, FILL], tile) & db.Region(tile)).area()
    return name, drawn, pack(plan, free) if not free.is_empty() else []


def tiles(plan):
    die = job["die"]
    x_origin, y_origin = (um(value) for value in plan.get("origin", (0.0, 0.0)))
    x_size, y_size = (um(value) for value in plan.get("tile", (TILE, TILE)))
    x = x_origin + (die.left - x_origin) // x_size * x_size
    while x < die.right:
        y = y_origin + (die.bottom - y_origin) // y_size * y_size
        while y < die.top:
            yield db.Box(max(x, die.left), max(y, die.bottom), min(x + x_size, die.right), min(y + y_size, die.top))
            y += y_size
        x += x_size


def run(names, threads):
    tasks = [(name, tile) for name in names for tile in tiles(plans[name])]
    drawn = {name: 0 for name in names}
    placed = {name: [] for name in names}

    # forked workers, results in task order
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for name, area, boxes in pool.imap(fill_tile, tasks, chunksize=4):
            drawn[name] += area
            placed[name] += boxes
    return drawn, placed


def pin_windows(die):
    # from each signal pin to its edge
    windows = db.Region()
    for layer in METALS.values():
        index = layout.find_layer(layer, PIN)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            reach = {"south": box.bottom - die.bottom, "north": die.top - box.top,
                     "west": box.left - die.left, "east": die.right - box.right}
            edge = min(reach, key=reach.get)
            if edge == "south":
                box = db.Box(box.left, die.bottom, box.right, box.top)
            elif edge == "north":
                box = db.Box(box.left, box.bottom, box.right, die.top)
            elif edge == "west":
                box = db.Box(die.left, box.bottom, box.right, box.top)
            else:
                box = db.Box(box.left, box.bottom, die.right, box.top)
            windows.insert(box)
    return windows


def macro_layers():
    # layers that each macro draws on
    found = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") or cell.name in found:
            continue
        found[cell.name] = {layout.get_info(index).layer for index in layout.layer_indexes()
                            if not cell.bbox_per_layer(index).empty()}
    return found


def draw(target_layout, target, level, threads):
    global layout, top
    layout, top = target_layout, target
    start = time.time()
    table, extra = read_rules()

    # die, pins and macros
    die = target.bbox()
    index = layout.find_layer(189, 4)
    if index is not None and not target.shapes(index).is_empty():
        die = db.Region(target.shapes(index)).bbox()
    make_plans(table, extra, read_settings(level))
    pins = pin_windows(die)
    margin = um(table["MFil_c"] + table["Mn_a"])
    job.update(die=die, grid=max(1, round(0.005 / layout.dbu)), macro_layers=macro_layers(), placed={},
               pins=pins.sized(margin, margin, 4))

    # poly after active
    first = [name for name in plans if name != "GatPoly"]
    drawn, placed = run(first, threads)
    job["placed"]["Activ"] = db.Region([db.Box(*box) for box in placed["Activ"]])
    more_drawn, more_placed = run(["GatPoly"], threads)
    drawn.update(more_drawn)
    placed.update(more_placed)

    # densities over the layout's extent
    extent = target.bbox().area()
    print(f"fill: {level}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{pins.count()} pin windows, {time.time() - start:.0f} s")
    print(f"{'layer':<10} {'before %':>8} {'fill %':>8} {'total %':>8} {'boxes':>9}")
    for name, plan in plans.items():
        shapes = target.shapes(layout.layer(plan["layer"], FILL))
        area = 0
        for box in placed[name]:
            shapes.insert(db.Box(*box))
            area += (box[2] - box[0]) * (box[3] - box[1])
        print(f"{name:<10} {100 * drawn[name] / extent:8.2f} {100 * area / extent:8.2f} "
              f"{100 * (drawn[name] + area) / extent:8.2f} {len(placed[name]):9d}")
