import os
import re
import struct
import sys
import zlib

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
lefs = [
    platform + "/sg13g2_stdcell.lef",
    platform + "/sg13g2_io.lef",
    platform + "/bondpad_70x70.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
]
def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# sizes and classes of the masters
sizes = {}
classes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["CLASS"]:
            classes.setdefault(master, words[1])
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))

# die and placed components
units = 1000.0
die = None
components = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        die = (numbers[0], numbers[1], numbers[2], numbers[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((master, int(x) / units, int(y) / units, orient))

die_side = (die[2] - die[0]) / units
scale = width / die_side
pixels = [[(255, 255, 255)] * width for _ in range(width)]

def box_of(master, x, y, orient):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    return x, y, x + w, y + h

def fill(box, colour):
    x0, y0, x1, y1 = (int(v * scale) for v in box)
    for py in range(max(y0, 0), min(y1 + 1, width)):
        for px in range(max(x0, 0), min(x1 + 1, width)):
            pixels[width - 1 - py][px] = colour

# standard-cell area in bins of 4 by 4 pixels
bin_pixels = 4
bins = width // bin_pixels + 1
density = [[0.0] * bins for _ in range(bins)]
for master, x, y, orient in components:
    if classes.get(master) != "CORE" or master not in sizes:
        continue
    w, h = sizes[master]
    bx, by = int(x * scale) // bin_pixels, int(y * scale) // bin_pixels
    if 0 <= bx < bins and 0 <= by < bins:
        density[by][bx] += w * h
bin_area = (bin_pixels / scale) ** 2
for py in range(width):
    for px in range(width):
        share = min(density[(width - 1 - py) // bin_pixels][px // bin_pixels] / bin_area, 1.0)
        if share > 0:
            shade = int(235 - 200 * share)
            pixels[py][px] = (shade, shade, 255)

# macros, pads and corners over the cells
for master, x, y, orient in components:
    kind = classes.get(master)
    if master not in sizes or master.startswith("sg13g2_Filler"):
        continue
    if kind == "BLOCK":
        fill(box_of(master, x, y, orient), (240, 150, 60))
    elif kind in ("PAD", "ENDCAP") or master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner":
        fill(box_of(master, x, y, orient), (150, 150, 150))

# png
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, width, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{png_path}: {len(components)} components, die {die_side:.0f} um, {width} pixels")
