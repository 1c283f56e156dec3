# Run by klayout in batch mode with these variables: in_file, out_file, moved_file.
# Writes a copy of in_file with one standard cell of the top cell moved one site east, and the
# moved cell's name, boxes and layers to moved_file.
import os
import klayout.db as db

site = 0.48
master = "sg13g2_nand2_1"

layout = db.Layout()
layout.read(in_file)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"{in_file}: {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

# the instance of the chosen master nearest the middle of the die
middle = top.bbox().center()
candidates = [inst for inst in top.each_inst() if inst.cell.name == master and not inst.is_regular_array()]
if not candidates:
    raise RuntimeError(f"no single instance of {master} in {top.name}")
moved = min(candidates, key=lambda inst: (inst.bbox().center().distance(middle), inst.bbox().left, inst.bbox().bottom))
before = moved.bbox()
window = before.enlarged(int(round(1.0 / dbu)), int(round(1.0 / dbu)))


def local_shapes(index):
    region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
    return region.merged()


# layers of the master's own layout, texts left out
layers = []
for index in layout.layer_indexes():
    shapes = moved.cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    if not shapes.at_end():
        layers.append(index)
original = {index: local_shapes(index) for index in layers}

moved.transform(db.Trans(db.Vector(int(round(site / dbu)), 0)))
after = moved.bbox()

# the layers whose merged shapes change next to the cell, found flat in a window around it; a
# layer that the neighbours' shapes cover where the cell left (NWell, the die's prBoundary)
# stays the same on the mask
changed = [index for index in layers if not (local_shapes(index) ^ original[index]).is_empty()]


def pair(index):
    info = layout.get_info(index)
    return f"{info.layer}/{info.datatype}"


options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)


def box_text(box):
    return f"{box.left * dbu:.3f},{box.bottom * dbu:.3f},{box.right * dbu:.3f},{box.top * dbu:.3f}"


os.makedirs(os.path.dirname(os.path.abspath(moved_file)), exist_ok=True)
with open(moved_file, "w") as output:
    output.write(f"cell {master}\nbefore {box_text(before)}\nafter {box_text(after)}\n")
    output.write(f"layers {' '.join(pair(index) for index in layers)}\n")
    output.write(f"changed {' '.join(pair(index) for index in changed)}\n")
print(f"{master} moved from {box_text(before)} to {box_text(after)}")
print(f"layers {' '.join(pair(index) for index in layers)}, changed {' '.join(pair(index) for index in changed)}")
