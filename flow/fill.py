# Run by klayout in batch mode with the kit's technology (-n sg13g2) and these variables:
# in_file, out_file, threads.
import sys
import time
import klayout.db as db

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatype=0, skip=()):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    if skip:
        iterator.unselect_cells([cell.cell_index() for cell in skip])
    region = db.Region(iterator)
    region.merge()
    return region


# seal ring at the die's edge, from the kit's own cell, with its shapes in the top cell
library = db.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("the kit's device library SG13_dev is not loaded")
declaration = library.layout().pcell_declaration("sealring")
edge_box = 25.0
size = die.width() * dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{size}u", "l": f"{size}u"})
instance = top.insert(db.CellInstArray(seal, db.Trans(die.left, die.bottom)))
instance.flatten(-1)
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

# the area that fill may use: inside the seal ring, with a clear band next to it
seal_ring = shapes(39, 0)
if seal_ring.is_empty():
    sys.exit("no EdgeSeal shapes after the seal ring")
filled_area = db.Region(seal_ring.holes().bbox()).sized(-um(10))
if filled_area.is_empty():
    sys.exit("the seal ring has no inside")

# outlines of the cells placed in the top (the rest are the router's vias): macros and pads are filled by none of our shapes
# below TopMetal1, and standard cells keep every device layer of their own
macro_names = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
macro_cells = set()
macro_outline = db.Region()
cell_outline = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(macro_names):
        macro_outline.insert(inst.bbox())
        macro_cells.add(inst.cell_index)
    elif name.startswith("sg13g2_"):
        cell_outline.insert(inst.bbox())
macro_outline.merge()
cell_outline.merge()
macro_list = [layout.cell(index) for index in macro_cells]
trans_marker = shapes(26, 0)
no_metal_fill = shapes(160, 0)

report = []


def fill(name, number, passes, blocked, inset=0.0):
    start = time.time()
    free = filled_area - blocked
    boxes = db.Region()
    sizes = []
    for width, pitch in passes:
        cell = layout.create_cell(f"fill_{name}_{width}")
        cell.shapes(layer(number, 22)).insert(db.Box(um(inset), um(inset), um(width - inset), um(width - inset)))
        holder = layout.create_cell(f"fill_{name}_{width}_array")
        left = db.Region()
        unfilled = db.Region()
        holder.fill_region(free, cell.cell_index(), db.Box(0, 0, um(pitch), um(pitch)), None,
                           left, db.Vector(0, 0), unfilled)
        # each square moved to the 5 nm manufacturing grid; widths are whole grid steps, so
        # both edges move together and no square shrinks
        placed = db.Region(holder.begin_shapes_rec(layer(number, 22))).snapped(um(0.005), um(0.005))
        boxes += placed
        sizes.append(f"{placed.count()} of {width} um")
        holder.prune_cell()
        free = left + unfilled
    top.shapes(layer(number, 22)).insert(boxes)
    density = 100.0 * boxes.area() / die.area()
    report.append(f"{name}: fill shapes {', '.join(sizes)}, {density:.1f}% of the die, in {time.time() - start:.0f} s")
    print(report[-1], flush=True)


# Activ and GatPoly: squares stacked as the kit's own pattern stacks them, kept 1.2 um from
# every cell, which holds each device layer's spacing (AFil.c to AFil.e, GFil.d to GFil.f).
# Both fill the same places, and each Activ square stands 0.2 um inside its GatPoly square,
# since GatPoly fill must pass over the ends of Activ fill by 0.18 um (GFil.j).
device_block = (cell_outline + macro_outline).sized(um(1.2)) + shapes(1, 23) + shapes(5, 23)
fill("activ", 1, [(3.4, 4.4)], device_block, inset=0.2)
fill("gatpoly", 5, [(3.4, 4.4)], device_block)

# Metal1 to Metal5: 0.42 um to any metal is the rule (MFil.c), and 0.5 um keeps the wide-metal
# rules too, since no fill shape is as wide as 10 um, and no square is under the 1 um minimum
# width of fill (MnFil.a1). Metal1 and Metal2 carry little routing of
# their own, so they take large squares first and smaller ones in what is left, Metal2 the
# largest (4.5 um, under the 5 um maximum of MnFil.a2), since it has least metal of its own;
# Metal4 and Metal5 reach their density with one size. Metal3 carries most of the routing
# between the SRAMs, and with one size two 800 um windows of the release 2.0 core held 24.7%
# and 24.8% of Metal3 and its fill, under the 25% of M3Fil.h; squares of 1.0 um in what the
# first size leaves raise the least window to 26.8%.
dense = [(3.0, 3.5), (1.2, 1.7), (1.0, 1.5)]
densest = [(4.5, 5.0), (1.2, 1.7), (1.0, 1.5)]
plain = [(1.2, 1.8)]
fine = [(1.2, 1.7), (1.0, 1.5)]
for number, name, skip_macros, passes in ((8, "metal1", True, dense), (10, "metal2", True, densest),
                                          (30, "metal3", True, fine), (50, "metal4", True, plain),
                                          (67, "metal5", False, plain)):
    skip = macro_list if skip_macros else ()
    metal = shapes(number, 0, skip) + shapes(number, 2, skip)
    blocked = metal.sized(um(0.5)) + trans_marker.sized(um(1.0)) + no_metal_fill + shapes(number, 23)
    blocked += macro_outline.sized(um(1.0)) if skip_macros else db.Region()
    fill(name, number, passes, blocked)

# TopMetal1 and TopMetal2: 3 um to the drawn metal (TM1Fil.c, TM2Fil.c)
for number, name in ((126, "topmetal1"), (134, "topmetal2")):
    metal = shapes(number, 0) + shapes(number, 2)
    blocked = metal.sized(um(3.5)) + no_metal_fill + shapes(number, 23) + macro_outline.sized(um(3.5))
    fill(name, number, [(6.0, 10.0)], blocked)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
