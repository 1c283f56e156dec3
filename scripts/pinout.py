#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
import textwrap

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
EDGES = ("west", "east", "north", "south")


def fail(text):
    print(f"pinout: {text}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    classes.setdefault(master, " ".join(words[1:]).rstrip(" ;"))
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path, masters):
    die = None
    units = None
    components = {}
    ports = {}
    section = None
    statement = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
                placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not placed:
                    fail(f"component {words[1]} is not placed")
                components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section in ("SPECIALNETS", "NETS"):
                # connections come before the first '+' of a net
                if words[0] == "-":
                    statement = []
                if statement is not None:
                    head = line.split("+")[0].split(";")[0]
                    statement += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if "+" in line or ";" in line:
                        pins = [pin for owner, pin in statement if owner == "PIN"]
                        if len(pins) == 1:
                            for owner, pin in statement:
                                if owner != "PIN" and pin == "pad":
                                    ports.setdefault(owner, pins[0])
                        statement = None
    if die is None or units is None:
        fail(f"{path} gives no die area or units")
    return [value / units for value in die], units, components, ports


def centre(placement, sizes, units):
    master, x, y, orient = placement
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def expand(text):
    names = []
    for item in text.split(","):
        item = item.strip()
        ranged = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", item)
        if ranged:
            bus, first, other, last = ranged.group(1), int(ranged.group(2)), ranged.group(3), int(ranged.group(4))
            if bus != other or last < first:
                fail(f"cannot read the range '{item}'")
            names += [f"{bus}[{bit}]" for bit in range(first, last + 1)]
        elif re.fullmatch(r"[\w\[\]]+", item):
            names.append(item)
        else:
            fail(f"cannot read the pad '{item}'")
    return names


def section(lines, title):
    for index, line in enumerate(lines[:-1]):
        if line == title and re.fullmatch(r"[=-]+", lines[index + 1]) and len(lines[index + 1]) >= len(title):
            body = []
            for line, after in zip(lines[index + 2:], lines[index + 3:] + [""]):
                if line and re.fullmatch(r"[=-]+", after) and len(after) >= len(line):
                    break
                body.append(line)
            return body
    fail(f"the interface document has no section {title}")


def read_interface(path):
    lines = open(path).read().split("\n")
    text = "\n".join(section(lines, "Pad order"))
    order = {}
    for edge, names in re.findall(r"\* - (west|east|north|south)\n\s+- ([^*]*)", text):
        order[edge] = expand(" ".join(names.split()))
    if sorted(order) != sorted(EDGES):
        fail(f"the pad order table gives the edges {sorted(order)}")
    # directions of the pin table, bits expanded
    directions = {}
    for line in section(lines, "Pins"):
        words = line.split()
        if len(words) >= 3 and words[1] in ("in", "out", "inout") and words[2].isdigit():
            width = int(words[2])
            if width == 1:
                directions[words[0]] = words[1]
            else:
                directions.update({f"{words[0]}[{bit}]": words[1] for bit in range(width)})
    if not directions:
        fail("the interface document's pin table gives no pins")
    return order, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/flow/finish/dfe_chip.def")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--out", default="doc/pinout.rst")
    args = parser.parse_args()

    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
    sizes, classes = read_lef([platform + "/sg13g2_io.lef", platform + "/bondpad_70x70.lef"])
    pad_masters = {master for master, kind in classes.items() if kind.startswith("PAD") and kind != "PAD SPACER"}
    bond_masters = {master for master, kind in classes.items() if kind == "COVER"}
    if not pad_masters or not bond_masters:
        fail("the kit's LEF gives no pad or bond pad cells")
    die, units, components, ports = read_def(args.layout, pad_masters | bond_masters)
    order, directions = read_interface(args.interface)

    # pads with their names, sides and bond pads
    bonds = {name: centre(place, sizes, units) for name, place in components.items() if place[0] in bond_masters}
    pads = []
    for name, place in components.items():
        master = place[0]
        if master not in pad_masters or master == "sg13g2_Corner":
            continue
        if master in SUPPLY_PADS:
            pin = SUPPLY_PADS[master]
        elif name in ports:
            pin = ports[name]
        else:
            fail(f"pad {name} reaches no port")
        x, y = centre(place, sizes, units)
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        nearest = sorted(bonds, key=lambda bond: math.dist(bonds[bond], (x, y)))
        if not nearest or math.dist(bonds[nearest[0]], (x, y)) > 200:
            fail(f"pad {name} has no bond pad in front of it")
        pads.append({"instance": name, "master": master, "pin": pin, "edge": edge, "pad": (x, y),
                     "bond": bonds[nearest[0]], "bond_name": nearest[0]})
    if len({pad["bond_name"] for pad in pads}) != len(pads):
        fail("two pads share a bond pad")

    # the layout's order against the interface document's
    misses = []
    for edge in EDGES:
        row = [pad for pad in pads if pad["edge"] == edge]
        row.sort(key=lambda pad: pad["pad"][1] if edge in ("west", "east") else pad["pad"][0])
        found = [pad["pin"] for pad in row]
        if found != order[edge]:
            index = next(k for k in range(max(len(found), len(order[edge])))
                         if k >= len(found) or k >= len(order[edge]) or found[k] != order[edge][k])
            have = found[index] if index < len(found) else "nothing"
            want = order[edge][index] if index < len(order[edge]) else "nothing"
            misses.append(f"{edge} pad {index + 1} is {have} where the interface document gives {want}")
    if misses:
        fail("the layout's pads differ from the pad order of the interface document: " + "; ".join(misses))

    # numbering: pad 1 at the north end of the west edge, then counter-clockwise seen from above
    ring = []
    for edge, key, reverse in (("west", 1, True), ("south", 0, False), ("east", 1, False), ("north", 0, True)):
        ring += sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["pad"][key], reverse=reverse)

    rows = []
    for number, pad in enumerate(ring, 1):
        master = pad["master"]
        if master in SUPPLY_PADS:
            direction = "supply"
            domain = "core, 1.2 V" if pad["pin"] in ("VDD", "VSS") else "I/O, 3.3 V"
        else:
            if pad["pin"] not in directions:
                fail(f"{pad['pin']} is not in the interface document's pin table")
            direction = {"in": "input", "out": "output", "inout": "inout"}[directions[pad["pin"]]]
            kind = classes[master]
            if (direction == "input") != (kind == "PAD INPUT"):
                fail(f"{pad['pin']} is an {direction} in the pin table, on a pad cell of class {kind}")
            if "Tri" in master:
                direction = "output, three-state"
            domain = "I/O, 3.3 V"
        rows.append([str(number), pad["edge"], pad["pin"], master, direction, domain,
                     f"{pad['bond'][0]:.1f}", f"{pad['bond'][1]:.1f}"])

    counts = {name: sum(1 for pad in pads if pad["pin"] == name) for name in ("VDD", "VSS", "IOVDD", "IOVSS")}
    supplies = sum(counts.values())
    number = {row[2]: row[0] for row in rows}
    for needed in ("trst_n", "tdo"):
        if needed not in number:
            fail(f"the layout has no {needed} pad")

    headers = ["pad", "side", "name", "pad cell", "direction", "supply", "x (um)", "y (um)"]
    widths = [max(len(headers[k]), *(len(row[k]) for row in rows)) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(headers[k].ljust(widths[k]) for k in range(len(headers))).rstrip(), rule]
    table += ["  ".join(row[k].ljust(widths[k]) for k in range(len(headers))).rstrip() for row in rows]
    table.append(rule)

    edge_counts = {edge: sum(1 for pad in pads if pad["edge"] == edge) for edge in EDGES}
    introduction = [
        f"This page is generated by ``scripts/pinout.py`` (``make pinout``) from the final layout, after the "
        f"script has found the pads of every edge in the order of the interface document, section Pad order. "
        f"The die is {die[2] - die[0]:.0f} um by {die[3] - die[1]:.0f} um, with its origin at the south-west "
        f"corner, and carries {len(pads)} pads: {edge_counts['west']} on the west edge, {edge_counts['east']} on "
        f"the east, {edge_counts['north']} on the north and {edge_counts['south']} on the south.",
        "Pads are numbered counter-clockwise as seen from above, starting with pad 1 at the north end of the "
        "west edge: down the west edge, east along the south edge, up the east edge and west along the north "
        "edge. The coordinates are those of the bond pad's centre (70 um square), which stands in front of its "
        "I/O cell towards the die edge. Signal pads switch between IOVSS and IOVDD at the pin, and their core "
        "side runs on VDD.",
    ]
    bonding = [
        f"Every one of the {supplies} supply pads must be bonded: {counts['VDD']} VDD and {counts['VSS']} VSS "
        f"for the 1.2 V core, and {counts['IOVDD']} IOVDD and {counts['IOVSS']} IOVSS for the 3.3 V pad ring. "
        "The pads have no pull resistors, so the board must drive every input.",
        f"``trst_n`` (pad {number['trst_n']}) must be held low whenever JTAG is idle, including at power-up, "
        "or the TAP may wake in any state.",
        f"``tdo`` (pad {number['tdo']}) is a three-state output. It is driven only in Shift-IR and Shift-DR and "
        "is released otherwise, so the board must hold the line with a pull-up to IOVDD, as the testbenches "
        "do with a weak pull to 1.",
    ]
    # a number stays on the line of its unit
    def paragraphs(texts):
        filled = [textwrap.fill(re.sub(r"(\d) (V|um)\b", "\\1\0\\2", text), 76, break_on_hyphens=False)
                  for text in texts]
        return "\n\n".join(filled).replace("\0", " ")
    text = "\n".join([
        "======", "Pinout", "======", "",
        ".. This file is generated by scripts/pinout.py (make pinout) from the final layout. Edit the layout",
        "   or the script, not this file.", "",
        paragraphs(introduction), "",
        "Pads", "====", "",
        *table, "",
        "Bonding", "=======", "",
        paragraphs(bonding), "",
    ])
    with open(args.out, "w") as page:
        page.write(text)
    print(f"pinout: {len(pads)} pads in the order of the interface document, written to {args.out}")


if __name__ == "__main__":
    main()
