# Writes the top's GDS with the partition merged in. The top's stream already
# holds the partition's cell when the flow streamed it with the partition's
# GDS; it is then copied byte for byte, and merged here only if it is missing
# or differs from the partition's own stream.
#   klayout -zz -rd top_gds=FILE -rd block_gds=FILE -rd block=NAME -rd out_gds=FILE -r flow/views_gds.py
import os
import shutil
import sys

import pya

top_path = top_gds  # noqa: F821 (given by klayout -rd)
block_path = block_gds  # noqa: F821
block_name = block  # noqa: F821
out_path = out_gds  # noqa: F821


def summary(layout, name):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        return None
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    children = sorted(
        (instance.cell.name, instance.size()) for instance in cell.each_inst()
    )
    return shapes, children


top = pya.Layout()
top.read(top_path)
block_layout = pya.Layout()
block_layout.read(block_path)
wanted = summary(block_layout, block_name)
if wanted is None:
    sys.exit(f"views_gds: {block_path} has no cell {block_name}")
held = summary(top, block_name)
holder = top.cell(block_name)
if holder is None or not any(True for _ in holder.each_parent_inst()):
    sys.exit(f"views_gds: {top_path} places no {block_name}")

if held == wanted:
    shutil.copyfile(top_path, out_path)
    print(f"{top_path} holds {block_name} as in {block_path}: copied")
    # The flow's merge adds the partition's copies of the kit's cells to the
    # top's own, so a cell that both use can hold each shape twice.
    doubled = 0
    for cell in block_layout.each_cell():
        own = top.cell(cell.name)
        if cell.name != block_name and own is not None and not cell.is_empty():
            ours = sum(own.shapes(index).size() for index in top.layer_indexes())
            theirs = sum(cell.shapes(index).size() for index in block_layout.layer_indexes())
            doubled += ours == 2 * theirs
    if doubled:
        print(f"note: gds: {doubled} kit cells of the top's GDS hold each shape twice, as streamed by the flow")
else:
    # Every cell of the partition's stream replaces the top's cell of that
    # name, the kit's cells with equal content.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    top.read(block_path, options)
    if summary(top, block_name) != wanted:
        sys.exit(f"views_gds: {block_name} differs from {block_path} after the merge")
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    temporary = out_path + ".new"
    top.write(temporary, save)
    os.replace(temporary, out_path)
    print(f"{top_path} lacks {block_name} as in {block_path}: merged")
empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and any(True for _ in cell.each_parent_inst()))
if empty:
    print(f"note: gds: {', '.join(empty)} are placed as empty cells, since the kit has no GDS of them")
