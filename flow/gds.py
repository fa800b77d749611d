# GDS of a routed level, with the kit's cells and the hardened blocks merged in

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.path.abspath(build)
block_names = blocks.split()
# A speed grade's top takes its blocks from the grade's own builds
block_dirs = {name: os.path.join(build_dir, "..", name) for name in block_names}
if globals().get("block_dir"):
    block_dirs = {name: os.path.abspath(block_dir) for name in block_names}
macro_names = macros.split()
empty_allowed = re.compile(allow_empty) if allow_empty else None

# Every LEF by its full path, since the technology file's own list counts
# from the DEF's folder, and a missing LEF loses its vias with a warning only
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for name in macro_names:
    lef_files.append(os.path.join(platform, "lef", f"{name}.lef"))
for name in block_names:
    lef_files.append(os.path.join(block_dirs[name], f"{name}.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(level)

# The DEF gives each cell and block its LEF outline and pins.  Those are
# emptied and filled from the real layouts below.  Via cells keep what the
# DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Cells of the kit: a cell that is already filled is not filled twice
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
kit_cells = set()
for vt in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
    layout.read(path, skip)

# Hardened blocks
# A block's own via cells carry names that ours may also use for other
# shapes, so they are renamed after the block before they come in.
for name in block_names:
    block_layout = pya.Layout()
    block_layout.read(os.path.join(block_dirs[name], "final.gds"))
    for cell in block_layout.each_cell():
        if cell.name != name and cell.name not in kit_cells and not cell.is_empty():
            block_layout.rename_cell(cell.cell_index(), f"{name}_{cell.name}")
    staged = os.path.join(build_dir, f"{name}_staged.gds")
    block_layout.write(staged)
    layout.read(staged, skip)
    os.remove(staged)

# Only the tree below the top goes out, and every cell in it must have a
# layout, except the memories, which the kit gives as abstracts alone.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != level:
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            faults += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        faults += 1

# Without the time of writing in its header, a GDS built again from the same
# layout is the same file, and a sign-off run that judged it still holds
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(os.path.join(build_dir, "final.gds"), save_options)
print(f"gds: {len(list(result.each_cell()))} cells written, {faults} faults")
sys.exit(1 if faults else 0)
