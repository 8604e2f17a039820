import os
import re
import sys

import klayout.db as db

import fill

kit = os.environ["KIT_DIR"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = os.environ["KIT_MACROS"].split()
extra_lefs = os.environ.get("EXTRA_LEFS", "").split()
extra_gds = os.environ.get("EXTRA_GDS", "").split()
level = os.environ["LEVEL"]

# cell library: the kit's cells and memories, then hardened partitions
library = db.Layout()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
sources = [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(pdk, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
sources += extra_gds
for source in sources:
    library.read(source, options)

# The routed design, with every macro taken from the library by its FOREIGN
# name, so that a partition and the top share one copy of each cell.
design = db.Layout()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit, "lef", "sg13g2_tech.lef"), os.path.join(kit, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(kit, "lef", macro + ".lef") for macro in macros] + extra_lefs
config.macro_resolution_mode = 2
config.macro_layouts = [library]
design.read(os.environ["DEF"], options)

# a derivative level keeps the name of the module it lays out
cell_name = os.environ.get("CELL", level)
top = design.cell(cell_name)
if top is None:
    sys.exit(f"gds: no cell {cell_name} in {os.environ['DEF']}")

# A cell that stayed empty had no layout in the library. The memories' own
# GDS holds a few empty bit-cell kit cells, which are allowed.
kit_placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in design.each_cell() if cell.is_empty() and not kit_placeholder.match(cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[0]}")

if os.environ.get("FILL") == "1":
    fill.draw(design, top, level, int(os.environ.get("THREADS", "1")))

# no timestamps, so that the same inputs give the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
design.write(os.environ["GDS"], save)
print(f"gds: {level} ({cell_name}) with {design.cells() - 1} cells below it written to {os.environ['GDS']}")
