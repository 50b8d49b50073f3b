# Layout stream with the kit's cell layouts

import re

import pya

# Read the routed DEF with the technology's layer map. The cell layouts
# come from the kit's GDS files by each LEF macro's FOREIGN name, so the
# stream holds the real cells, as instances, and no LEF outlines.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_layout_files = cell_gds.split()
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

# Fill each hardened block from its own stream. The block's cells carry the
# kit's layouts, so replacing the copies read above changes nothing.
block_files = globals().get("block_gds", "").split()
if block_files:
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block_file in block_files:
        layout.read(block_file, block_options)
        print("gds: merged", block_file)

# Keep the design's own cell as the only top cell
top_cells = [cell.name for cell in layout.top_cells()]
print("gds: top cells", " ".join(top_cells))
top = layout.cell(top_name)
if top is None or len(top_cells) != 1:
    raise SystemExit("gds: expected the single top cell " + top_name)

# Fail on any instance whose cell has no layout, but for the kit's SRAMs,
# which have none and stay black boxes
black_boxes = re.compile(globals().get("black_boxes", "") or "(?!)")
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not black_boxes.fullmatch(layout.cell(index).name)]
if empty:
    raise SystemExit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(gds_file)
print("gds: wrote", gds_file, "with", len(list(top.each_child_cell())), "cells")
