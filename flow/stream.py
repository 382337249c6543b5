import os
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE).
technology_file = tech
def_file = layout_def
gds_file = layout_gds
lef_files = [os.path.abspath(path) for path in lefs.split()]
library_files = libraries.split()

# READER SETUP
# The platform's technology gives the layer map. Every LEF is named here with
# its full path, since the reader takes relative paths from the DEF's folder.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells the DEF reader made from the LEFs are emptied and take the drawn
# layouts of the kit's libraries and the partitions. Via cells stay as read.
# A macro without a layout (the SRAMs) is left as an empty cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in library_files:
    layout.read(library, merge)

missing = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    print("stream: cells without a layout: %s" % " ".join(sorted(set(missing))))
    sys.exit(1)

# The libraries bring their own top cells; only the design's tree is written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print("stream: wrote %s with top cell %s" % (gds_file, top.name))
