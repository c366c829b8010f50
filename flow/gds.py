import re

import klayout.db as db

# INPUTS
# Paths arrive as KLayout variables (-rd name=value): def_file, gds_file,
# top, map_file, lef_files and cell_gds_files, the last two separated by spaces.
lef_files = lef_files.split()
cell_gds_files = cell_gds_files.split()

# READ THE ROUTED DEF
# Every cell is taken from the kit's GDS by name, never from its LEF
# abstract, and the DEF's pins keep their shapes and labels on the pin
# datatypes of the layer map.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds_files
lefdef.macro_resolution_mode = 2
lefdef.paths_relative_to_cwd = True
lefdef.produce_cell_outlines = False
lefdef.produce_pins = True
lefdef.produce_labels = True

layout = db.Layout()
layout.read(def_file, options)

# CHECKS
# A cell without a layout would leave a hole in the GDS, so any empty leaf
# cell stops the merge. The kit ships the SRAMs' bit-cell frame cells empty,
# and only those are let through. KLayout ignores sys.exit, so failures are
# raised.
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in tops]}")
top_cell = tops[0]
top_cell.name = top

kit_empty = re.compile(r"RM_IHPSG13_[12]P_BITKIT_16x2_\w+?(\$\d+)?$")
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top_cell.cell_index()
    and cell.child_cells() == 0
    and cell.bbox().empty()
    and not kit_empty.match(cell.name)
]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty))}")

# WRITE
layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells, top {top_cell.name} {top_cell.dbbox()}")
