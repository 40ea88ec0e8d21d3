# GDS of a level from its final DEF, with the cells' own layouts merged in

import re
import sys

import pya


def fail(message):
    print(f"GDS-ERROR: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole, since the technology file would look for them beside the DEF and
# drop the vias with only a warning when they are not there.
lefdef.map_file = map_file
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Cells become placeholders that the GDS of the library and of the macros fills.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    fail(f"{def_file} has no cell {top_cell}")

# Each cell takes its layout from the first file that has it. The partition's GDS comes last and
# brings its own copies of the library cells, which are skipped.
for library in cell_gds.split():
    library_options = pya.LoadLayoutOptions()
    library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(library, library_options)

# Library cells that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_cell]:
    layout.prune_cell(cell_index, -1)

# Every cell below the top must have a layout
empty_allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
empty = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_cell]:
    fail(f"top cells are {top_cells}")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances in {top_cell}, "
      f"{len(list(top.called_cells()))} cells below it")
