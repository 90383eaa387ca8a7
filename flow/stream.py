# =============================================================================
# stream.py : merged GDS from the final DEF and cell layouts
# =============================================================================

# Run as: klayout -zz -r flow/stream.py -rd tech=LYT -rd def_file=DEF
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd top=NAME -rd out_file=GDS
#   -rd allow_empty=REGEX

import os
import re
import sys

import pya

# Layer map and reader settings of the kit's technology
# The reader takes LEF files relative to the DEF's folder, so every path is
# made absolute. A block's LEF that is not found is replaced by an empty macro
# without a size, and its mirrored copies are then placed a whole block height
# off, with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Placed and routed design
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells are emptied and filled again from their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Design tree alone, cells kept as instances
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# Cells without a layout
# Only the SRAMs may stay empty: the kit ships no layout for them, and they
# are checked as black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if re.fullmatch(allow_empty, cell.name):
            print(f"empty cell {cell.name} kept as a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file}")
