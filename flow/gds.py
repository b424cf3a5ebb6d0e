# ==============================================================================
# gds.py : GDS of the routed block by KLayout merge
# ==============================================================================

import fnmatch
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=...
#   -rd tech_file=... -rd lef_files="..." -rd cell_gds="..." -rd black_boxes="..."
design_def = def_file
lefs = lef_files.split()
libraries = cell_gds.split()
empty_allowed = black_boxes.split()

# ------------------------------------------------------------------------------
# Layout from the DEF
# ------------------------------------------------------------------------------

# The technology's layer map and options, with the LEF files named in full,
# since the technology file names them relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit("gds: %d top cells in %s" % (len(top_cells), design_def))
top = top_cells[0]

# The abstracts of the cells that have a layout, and of the black boxes, are
# emptied. Vias and everything else stay as the DEF made them.
library_cells = set()
for library in libraries:
    cells = pya.Layout()
    cells.read(library)
    library_cells.update(cell.name for cell in cells.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_cells or any(fnmatch.fnmatch(cell.name, p) for p in empty_allowed):
        cell.clear()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

for library in libraries:
    layout.read(library)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, p) for p in empty_allowed):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)[:20]))

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Only the design's own tree is written, not the unused cells of the libraries.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
output.write(gds_file)
print("gds: wrote %s, %d cells" % (gds_file, output.cells()))
