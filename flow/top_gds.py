# GDS stream of the top with its partitions

import os
import sys

import klayout.db as db

# read the DEF with the platform's layer map
# Every LEF is given by its absolute path, because the reader takes a
# relative one from the DEF's folder. A LEF that it misses costs a via with a
# warning only, and a partition becomes an empty macro of no size, which
# misplaces every mirrored copy.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(design_def, options)
print(f"gds: read {layout.cell(top).name} with {layout.cells()} cells")

# empty every cell that the LEF drew, keeping the vias
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()

# draw the cells from the kit's GDS
kit_cells = set()
for path in cell_gds.split():
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
    layout.read(path)
    print(f"gds: merged {path}")

# merge each partition's GDS into its cell
# Its vias and other drawn cells of its own get the partition's name in
# front, so that none can take the place of a top cell of the same name. Its
# kit cells are bound to the ones already read, and its empty SRAM cells keep
# their names, which mark them as the kit's black boxes.
for path in block_gds.split():
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name != name and cell.name not in kit_cells and not cell.is_empty():
            block.rename_cell(cell.cell_index(), f"{name}__{cell.name}")
    renamed = os.path.join(os.path.dirname(design_gds), f"{name}.renamed.gds")
    block.write(renamed)

    placeholder = layout.cell(name)
    if placeholder is None:
        print(f"gds: {name} is not placed in {top}")
        sys.exit(1)
    layout.rename_cell(placeholder.cell_index(), f"{name}__abstract")
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(renamed, merge_options)
    merged = layout.cell(name)
    count = 0
    for parent in placeholder.each_parent_cell():
        for instance in layout.cell(parent).each_inst():
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = merged.cell_index()
                count += 1
    layout.delete_cell(placeholder.cell_index())
    os.remove(renamed)
    print(f"gds: merged {path} into {count} instances of {name}")

# keep the top and what it places
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# name the cells left empty, which must be black-box SRAMs
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"gds: cells without layout: {', '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    print(f"gds: no layout for {', '.join(unexpected)}")
    sys.exit(1)

layout.write(design_gds)
print(f"gds: wrote {design_gds}")
