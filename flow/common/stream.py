"""GDS of a routed level"""

import os
import re
import sys

import pya

# Take the settings that klayout's -rd options give
settings = {name: globals()[name] for name in ("tech", "def_file", "top", "lefs", "gds_files", "empty", "output")}

# Stop on a missing view, since the DEF reader would only warn and draw a dummy macro in
# place of a block whose LEF it can't find
for path in settings["lefs"].split() + settings["gds_files"].split():
    if not os.path.isfile(path):
        sys.exit(f"stream: no file {path}")

# Read the DEF with the platform's layer map, and the LEFs by their full paths, because the
# reader looks for other paths from the DEF's folder
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
layout = pya.Layout()
layout.read(settings["def_file"], options)
top_cell = layout.cell(settings["top"])
if top_cell is None:
    sys.exit(f"stream: no cell {settings['top']} in {settings['def_file']}")

# Empty the cells that the LEFs drew, keeping the vias, and take the cells' own layout from
# the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS holds the kit's cells again, so a cell that is read twice replaces the first
# copy, where the default would add its shapes a second time
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in settings["gds_files"].split():
    print(f"stream: reading {path}")
    layout.read(path, replace)

# Copy the level alone into a new layout, which leaves out the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(settings["top"]).copy_tree(top_cell)

# Stop on a cell without layout, except the macros that the platform ships as abstracts only
allowed = re.compile(settings["empty"])
missing = []
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout in the platform and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Write no time stamps, so that a rebuild gives the same bytes and its digest can be compared
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(settings["output"], options)
print(f"stream: wrote {settings['output']}")
