# Removes repeated shapes from every cell of a GDS. The top's merge reads the
# kit's cells and then the solver's stream, which holds its own copies of the
# cells that it uses, so each of those cells would carry its shapes twice.
#   klayout -zz -rd gds=FILE -r flow/gds_unique_shapes.py
import os
import sys

import pya

path = gds  # noqa: F821 (given by klayout -rd)
layout = pya.Layout(True)
layout.read(path)

removed = 0
cells = 0
for cell in layout.each_cell():
    cell_removed = 0
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        seen = set()
        unique = pya.Shapes()
        for shape in shapes.each():
            key = shape.to_s()
            if key in seen:
                cell_removed += 1
                continue
            seen.add(key)
            unique.insert(shape)
        if cell_removed:
            shapes.clear()
            shapes.insert(unique)
    if cell_removed:
        removed += cell_removed
        cells += 1

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
temporary = path + ".unique"
layout.write(temporary, options)
if os.path.getsize(temporary) == 0:
    sys.exit("gds_unique_shapes: empty output for " + path)
os.replace(temporary, path)
print(f"gds_unique_shapes: {removed} repeated shapes removed from {cells} cells")
