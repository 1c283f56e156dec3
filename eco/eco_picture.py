# Run by klayout in batch mode with these variables: old_file, new_file, png_file, window (x1,y1,x2,y2
# in um), width. Draws the wires that the ECO changed: the XOR of the drawn metal and via layers of
# the two GDS files in the window, over the standard-cell outlines of the new one.
import klayout.db as db
import klayout.lay as lay
import os

x1, y1, x2, y2 = (float(v) for v in window.split(","))
metals = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
outline = (189, 4)


def read(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap.from_string("\n".join(f"{number}/{datatype}" for number, datatype in metals + [outline]))
    options.create_other_layers = False
    layout.read(path, options)
    return layout


old = read(old_file)
new = read(new_file)
box = db.DBox(x1, y1, x2, y2)

picture = db.Layout()
picture.dbu = new.dbu
top = picture.create_cell("eco")
changed = 0
for number, datatype in metals + [outline]:
    shapes = []
    for layout in (old, new):
        index = layout.find_layer(db.LayerInfo(number, datatype))
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
            region &= db.Region(box.to_itype(layout.dbu))
        shapes.append(region)
    target = picture.layer(number, datatype)
    if (number, datatype) == outline:
        top.shapes(target).insert(shapes[1].edges())
    else:
        difference = shapes[0] ^ shapes[1]
        changed += difference.count()
        top.shapes(target).insert(difference)
print(f"changed metal and via shapes in the window: {changed}")
if changed == 0:
    raise SystemExit(1)

path = os.path.splitext(png_file)[0] + ".gds"
picture.write(path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, True)
view.load_layer_props(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
view.max_hier()
view.zoom_box(box)
size = int(width)
view.save_image(png_file, size, int(size * (y2 - y1) / (x2 - x1)))
os.remove(path)
