import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
lefs = [
    platform + "/sg13g2_stdcell.lef",
    platform + "/sg13g2_io.lef",
    platform + "/bondpad_70x70.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]
def_path, png_path, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])


def fail(text):
    print(f"units_picture: {text}", file=sys.stderr)
    sys.exit(1)


# units by instance name, first match wins, with their colours
LANES = 7
UNITS = [(f"lane {lane}", rf"^u_core\.u_solver\.g_lane\[{lane}\]\.") for lane in range(LANES)] + [
    ("pivot unit", r"^u_core\.u_solver\.u_pivot\."),
    ("reduction tree", r"^u_core\.u_solver\.u_tree\."),
    ("sequencer", r"^u_core\.u_solver\.(u_seq\.|[^.]+$)"),
    ("CIR buffers", r"^u_core\.u_solver\.u_cir_buf\."),
    ("coefficient buffer", r"^u_core\.u_solver\.u_coef_buf\."),
    ("link receiver", r"^u_core\.u_lnk_rx\.|^u_pad_\w_lnk_rx_"),
    ("link transmitter", r"^u_core\.u_lnk_tx\.|^u_pad_\w_lnk_tx_"),
    ("test access", r"^u_core\.u_(tap|bscan|mbist|test_ctrl)\.|^u_pad_\w_(tck|tms|tdi|tdo|trst_n)$"),
]
OTHER = "trees, spares, decap"
COLOURS = {
    "lane 0": 0x0067a5, "lane 1": 0xf38400, "lane 2": 0x008856, "lane 3": 0xbe0032,
    "lane 4": 0x875692, "lane 5": 0x882d17, "lane 6": 0xe68fac,
    "pivot unit": 0xa1caf1, "reduction tree": 0xdcd300, "sequencer": 0x1b1b6b,
    "CIR buffers": 0xc2b280, "coefficient buffer": 0x8db600,
    "link receiver": 0x40e0d0, "link transmitter": 0x2b3d26, "test access": 0xf3c300,
    OTHER: 0xdedede,
}
unit_patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]


def unit_of(name):
    for unit, pattern in unit_patterns:
        if pattern.search(name):
            return unit
    return None


# masters: size, class and pin directions
masters = {}
for lef in lefs:
    if not os.path.exists(lef):
        fail(f"{lef} is missing")
    name = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name, pin = words[1], None
            masters[name] = {"class": "", "size": None, "outputs": set()}
        elif name is None:
            continue
        elif words[:2] == ["END", name]:
            name = None
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = words[1]
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
            masters[name]["outputs"].add(pin)
        elif words[:2] == ["END", pin]:
            pin = None

# placed components and the nets' pins
units = 1000.0
die = None
components = {}
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
loads_of = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
driver_of = {}
section = None
net = None
for line in open(def_path):
    if section is None:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        continue
    if line.startswith("END "):
        section = None
        continue
    if section == "components":
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        continue

    # a net's pins stand before its first '+' or its ';', and routing follows
    words = line.split()
    if words[:1] == ["-"]:
        net, words = words[1], words[2:]
    elif net is None:
        continue
    for index, word in enumerate(words):
        if word in ("+", ";"):
            net = None
            break
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")" and words[index + 1] != "PIN":
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
            if instance not in components:
                fail(f"net {words[index + 1]} names {instance}, which is not placed")
            if pin in masters[components[instance][0]]["outputs"]:
                driver_of[net] = instance
            elif pin not in ("SCD", "SCE"):
                inputs_of[instance].append(net)

if die is None or not components:
    fail(f"{def_path} has no DIEAREA or no placed component")
if not inputs_of:
    fail(f"{def_path} has no NETS section with instance pins")

# A named cell of a unit stands in that unit. Every unnamed cell counts with the unit of the
# nearest named cell in its fanout, found by one search back from all of them at once. Scan
# pins are left out, since the chains are stitched by place and not by unit, and the clock,
# reset and scan enable trees and the spares keep their own colour.
label = {}
queue = collections.deque()
for name in components:
    unit = unit_of(name)
    if unit is not None:
        label[name] = unit
        queue.append(name)
while queue:
    name = queue.popleft()
    for net in inputs_of.get(name, ()):
        source = driver_of.get(net)
        if source is not None and source not in label and not source.startswith(("u_", "clkbuf_")):
            label[source] = label[name]
            queue.append(source)

# the picture's own layout: a layer for each unit, the macros, the pad ring and the legend
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
order = [unit for unit, _ in UNITS if not unit.startswith("lane ")]
order = [f"lane {lane}" for lane in range(LANES)] + order + [OTHER]
unit_layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(order)}
pad_layer = layout.layer(100, 0)
bond_layer = layout.layer(101, 0)
macro_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
die_layer = layout.layer(104, 0)


def box_of(master, x, y, orient):
    size_x, size_y = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return db.DBox(x, y, x + size_x, y + size_y)


counts = collections.Counter()
macros = []
for name, (master, x, y, orient) in components.items():
    if master not in masters:
        fail(f"{name} is of {master}, which no LEF gives")
    kind = masters[master]["class"]
    box = box_of(master, x, y, orient)
    if kind == "BLOCK":
        macros.append((name, box))
    elif kind == "PAD" or master == "sg13g2_Corner":
        top.shapes(pad_layer).insert(box)
    elif master.startswith("bondpad"):
        top.shapes(bond_layer).insert(box)
    elif kind == "CORE" and not master.startswith("sg13g2_fill"):
        unit = label.get(name, OTHER)
        counts[unit] += 1
        top.shapes(unit_layers[unit]).insert(box)

if len(macros) != 10:
    fail(f"{len(macros)} macros placed, 10 expected")


def macro_label(name):
    lane = re.search(r"g_lane\[(\d+)\]", name)
    memory = re.search(r"u_cir_buf\.g_mem\[(\d+)\]", name)
    if lane:
        return f"bank {lane.group(1)}"
    if memory:
        return f"CIR {memory.group(1)}"
    if ".u_coef_buf." in name:
        return "coef"
    fail(f"macro {name} belongs to no lane or buffer")


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    text = db.DText(macro_label(name), db.DTrans(box.center()))
    text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
top.shapes(die_layer).insert(db.DBox(*die))

# legend beside the die
legend_x = die[2] + 120
step = (die[3] - die[1]) / (len(order) + 3)
swatch = step * 0.6
entries = [(unit_layers[unit], unit) for unit in order] + [(macro_layer, "SRAM macro"), (pad_layer, "pad ring")]
for index, (layer, caption) in enumerate(entries):
    y = die[3] - (index + 1) * step
    top.shapes(layer).insert(db.DBox(legend_x, y, legend_x + swatch, y + swatch))
    top.shapes(text_layer).insert(db.DText(caption, db.DTrans(legend_x + swatch * 1.5, y + swatch / 2)))

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def show(layer, fill, frame, solid=True, width=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0 if solid else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


show(pad_layer, 0xd8d8d8, 0x909090)
show(bond_layer, 0xb8b8b8, 0x909090)
for unit in order:
    show(unit_layers[unit], COLOURS[unit], COLOURS[unit])
show(macro_layer, 0xffffff, 0x000000, solid=False, width=2)
show(die_layer, 0xffffff, 0x000000, solid=False)
show(text_layer, 0x000000, 0x000000)

view.max_hier()
frame = db.DBox(die[0] - 20, die[1] - 20, die[2] + 980, die[3] + 20)
width = int(pixels * frame.width() / frame.height())
view.save_image_with_options(png_path, width, pixels, 0, 2, 0, frame, False)

for unit in order:
    print(f"{unit}: {counts[unit]} cells")
print(f"{png_path}: {len(components)} components, {len(macros)} macros, {width} by {pixels} pixels")
