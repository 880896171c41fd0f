"""Stream 9_final.def out to 9_final.gds with the kit's cell GDS and, at the top, the tiles' own GDS.

usage: gds.py LEVEL BUILD_DIR [TILE_GDS...]
"""

import os
import re
import sys

import klayout.db as db

level, build = sys.argv[1], os.path.abspath(sys.argv[2])
tile_gds = [os.path.abspath(path) for path in sys.argv[3:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF paths are given absolute. The kit's .lyt names them relative to the DEF's folder, and a
# DEF read from elsewhere then loses its vias with only a warning.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"fakeregfile_{size}.lef") for size in ("128x64", "32x46")]
lefs += [path[:-len(".gds")] + ".lef" for path in tile_gds]

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs

layout = db.Layout()
layout.read(os.path.join(build, "9_final.def"), options)
top = layout.cell(level)

# Cells from LEF are emptied and marked as ghosts, so that the GDS files fill them. Vias keep
# the geometry from the DEF.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

# Kit cells, then the tiles. A tile repeats the kit's cells and vias, and only its own top
# cell is taken from it.
stream = db.LoadLayoutOptions()
stream.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), stream)
for path in tile_gds:
    layout.read(path, stream)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The register files have no layout in the kit and stay empty, as GDS_ALLOW_EMPTY = fake.*
# allows in the stock flow.
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() or cell.is_ghost_cell():
        if re.match(r"fake", cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"error: no GDS for cell {cell.name}")
            errors += 1

if errors:
    sys.exit(1)
partial = os.path.join(build, "9_final.partial.gds")
layout.write(partial)
os.replace(partial, os.path.join(build, "9_final.gds"))
print(f"{level}: {sum(1 for _ in layout.each_cell())} cells written to 9_final.gds")
