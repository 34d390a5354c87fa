import os

import pya

# The kit's technology file gives the DEF layer map. Standard cells then take
# their layouts from the kit's GDS, and the SRAMs, which have none, keep their
# LEF abstracts.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
design = layout.top_cell()

cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds, cells)

# kit cells that the design does not use come in as top cells of their own
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# klayout ends with status 0 on SystemExit, so a failure must be an error
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"gds: {len(top)} top cells")
layout.write(os.environ["GDS_OUT"])
print(f"gds: {top[0].name} written to {os.environ['GDS_OUT']}")
