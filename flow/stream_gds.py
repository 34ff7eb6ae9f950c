# GDS stream of a finished level

import sys

import klayout.db as db

# read the DEF with the platform's layer map
# The technology's own LEF path is relative to the flow's folder, so every
# LEF is given here by its full path; a via missing from it would be lost
# with a warning only.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(design_def, options)
print(f"gds: read {layout.cell(top).name} with {layout.cells()} cells")

# empty every cell that the LEF drew, keeping the vias
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()

# draw the cells from the kit's GDS
for path in cell_gds.split():
    layout.read(path)
    print(f"gds: merged {path}")

# keep the top and what it places
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# name the cells left empty, which must be black-box macros
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
print(f"gds: cells without layout: {', '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    print(f"gds: no layout for {', '.join(unexpected)}")
    sys.exit(1)

final.write(design_gds)
print(f"gds: wrote {design_gds}")
