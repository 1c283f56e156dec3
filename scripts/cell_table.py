#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

# units by instance name, first match wins; the BIST collars of the macros count as test logic
UNITS = [
    ("test logic", r"\.u_bist\.|^u_core\.u_(tap|bscan|mbist|test_ctrl)\."),
    ("lanes", r"^u_core\.u_solver\.g_lane\["),
    ("reduction tree", r"^u_core\.u_solver\.u_tree\."),
    ("pivot", r"^u_core\.u_solver\.u_pivot\."),
    ("solver sequencer", r"^u_core\.u_solver\.(u_seq\.|[^.]+$)"),
    ("CIR and coefficient buffers", r"^u_core\.u_solver\.u_(cir|coef)_buf\."),
    ("link", r"^u_core\.u_lnk_(rx|tx)\.|^u_pad_\w_lnk_"),
    ("test logic", r"^u_pad_\w_(tck|tms|tdi|tdo|trst_n)$"),
    ("resets and clock roots", r"^u_core\.u_rst_|^u_pad_\w_(rst_n|clk_\w+)$"),
]
ORDER = ["lanes", "reduction tree", "pivot", "solver sequencer", "CIR and coefficient buffers", "link",
         "test logic", "resets and clock roots", "not attributed"]

# cells that the layout adds, by name
ADDED = [
    ("scan", r"scan"),
    ("clock trees", r"^clkbuf_|^clkload|^u_clk_\w+_root"),
    ("hold repair", r"^hold\d"),
    ("timing repair", r"^(rebuffer|fanout|load_slew|max_cap|max_length|clone_|split|wire|input|output)\d*"),
    ("spare cells", r"^u_spare_"),
    ("macro pin ties", r"\.u_macro_\d+$"),
    ("antenna diodes", r"^ANTENNA_"),
    ("decap", r"^u_decap_"),
]


def fail(text):
    print(f"cell_table: {text}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                master = masters.setdefault(name, {"class": "", "area": 0.0, "pins": {}})
            elif words[:2] == ["END", name]:
                master = name = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# instances of a flat structural netlist: master, input nets and output nets
def read_netlist(path, masters):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in masters:
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            fail(f"{path}: {name} is of {master}, which no LEF gives")
        inputs, outputs = [], []
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                fail(f"{path}: pin {pin} of {master} has no direction")
            names = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", nets.strip("{} "))
            names = [net.lstrip("\\") for net in names]
            (outputs if direction == "output" else inputs).extend(names)
        instances[name] = (master, inputs, outputs)
    if not instances:
        fail(f"{path} holds no instances")
    return instances


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


# A named register, macro or pad stands in its unit. Every other cell counts with the unit of
# the nearest one in its fanout, found by one search back from all of them at once.
def attribute(instances, masters):
    driver = {}
    for name, (_, _, outputs) in instances.items():
        for net in outputs:
            driver[net] = name
    label = {}
    queue = collections.deque()
    for name, (master, _, _) in instances.items():
        unit = unit_of(name) if not name.startswith("_") else None
        if unit is not None:
            label[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in instances[name][1]:
            source = driver.get(net)
            if source is not None and source not in label:
                label[source] = label[name]
                queue.append(source)
    return label


def is_logic(master):
    kind = master["class"]
    return kind.startswith("CORE") and kind != "CORE SPACER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", default="build/flow/synth/dfe_chip.v")
    parser.add_argument("--def", dest="layout", default="build/flow/finish/dfe_chip.def")
    parser.add_argument("--doc", help="document whose table to replace")
    args = parser.parse_args()

    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
    masters = read_lefs([platform + "/sg13g2_stdcell.lef", platform + "/sg13g2_io.lef",
                         platform + "/bondpad_70x70.lef",
                         kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
                         kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"])

    # synthesis by unit
    instances = read_netlist(args.synth, masters)
    label = attribute(instances, masters)
    units = collections.OrderedDict((unit, [0, 0, 0.0, 0.0]) for unit in ORDER)
    for name, (master, _, _) in instances.items():
        if not is_logic(masters[master]):
            continue
        row = units[label.get(name, "not attributed")]
        row[0] += 1
        flop = master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")
        row[1] += flop
        row[2] += masters[master]["area"]
        row[3] += masters[master]["area"] if flop else 0.0
    synth_cells = sum(row[0] for row in units.values())
    synth_area = sum(row[2] for row in units.values())

    # the layout's additions
    final = {}
    section = False
    for line in open(args.layout):
        if line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            words = line.split()
            final[words[1].replace("\\", "")] = words[2]
    if not final:
        fail(f"{args.layout} has no components")
    for master in set(final.values()):
        if master not in masters:
            fail(f"{args.layout} uses {master}, which no LEF gives")
    added = collections.OrderedDict((part, [0, 0.0]) for part, _ in ADDED)
    added["other added cells"] = [0, 0.0]
    swap = [0, 0.0]
    resized = [0, 0.0]
    removed = [0, 0.0]
    fill = [0, 0.0]
    for name, master in final.items():
        if not masters[master]["class"].startswith("CORE"):
            continue
        if name in instances:
            before = instances[name][0]
            if before != master and is_logic(masters[master]):
                delta = masters[master]["area"] - masters[before]["area"]
                target = swap if before.startswith("sg13g2_df") and master.startswith("sg13g2_sdf") else resized
                target[0] += 1
                target[1] += delta
            continue
        if masters[master]["class"] == "CORE SPACER" and master.startswith("sg13g2_fill"):
            fill[0] += 1
            fill[1] += masters[master]["area"]
            continue
        part = next((part for part, pattern in ADDED if re.search(pattern, name)), "other added cells")
        added[part][0] += 1
        added[part][1] += masters[master]["area"]
    for name, (master, _, _) in instances.items():
        if is_logic(masters[master]) and name not in final:
            removed[0] += 1
            removed[1] -= masters[master]["area"]
    decap = added.pop("decap")
    final_cells = synth_cells + sum(row[0] for row in added.values()) - removed[0]
    final_area = synth_area + sum(row[1] for row in added.values()) + swap[1] + resized[1] + removed[1]

    # check against a plain count of the layout's logic cells
    counted = [name for name, master in final.items() if is_logic(masters[master]) and not master.startswith("sg13g2_decap")]
    counted_area = sum(masters[final[name]]["area"] for name in counted)
    if len(counted) != final_cells or abs(counted_area - final_area) > 1:
        fail(f"the parts add up to {final_cells} cells and {final_area:.0f} um2, the layout holds "
             f"{len(counted)} and {counted_area:.0f}")

    share = lambda area, sign="": f"{100 * area / final_area:{sign}.1f}%"
    rows = [("unit or step", "cells", "flops", "flop area (um2)", "area (um2)", "share")]
    for unit, (cells, flops, area, flop_area) in units.items():
        if cells:
            rows.append((unit, f"{cells:,}", f"{flops:,}", f"{flop_area:,.0f}", f"{area:,.0f}", share(area)))
    rows.append(("after synthesis", f"{synth_cells:,}", f"{sum(row[1] for row in units.values()):,}",
                 f"{sum(row[3] for row in units.values()):,.0f}", f"{synth_area:,.0f}", share(synth_area)))
    rows.append(("scan swap, flops to scan flops", "", f"{swap[0]:,}", f"{swap[1]:+,.0f}", f"{swap[1]:+,.0f}",
                 share(swap[1], "+")))
    layout_rows = [(part, f"{cells:,}", area) for part, (cells, area) in added.items() if cells]
    layout_rows += [("synthesis buffers removed", f"-{removed[0]:,}", removed[1]),
                    ("cells resized in repair", "", resized[1])]
    for part, cells, area in layout_rows:
        rows.append((part, cells, "", "", f"{area:+,.0f}", share(area, "+")))
    rows.append(("final layout", f"{final_cells:,}", "", "", f"{final_area:,.0f}", "100.0%"))
    rows.append(("architecture's plan", "about 31,000", "", "", "about 570,000", ""))

    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule]
    for index, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [row[k].rjust(widths[k]) for k in range(1, len(row))]
        table.append("  ".join(cells).rstrip())
        if index == 0:
            table.append(rule)
    table.append(rule)

    # the table in the floorplan document, after its marker comment and a blank line
    if args.doc:
        lines = open(args.doc).read().split("\n")
        marker = next((k for k, line in enumerate(lines) if line.startswith(".. cells by unit: scripts/cell_table.py")), None)
        if marker is None or lines[marker + 1] != "" or not lines[marker + 2].startswith("="):
            fail(f"{args.doc} has no table after the comment '.. cells by unit: scripts/cell_table.py'")
        end = marker + 3
        rules = 1
        while end < len(lines) and rules < 3:
            rules += lines[end].startswith("=") and set(lines[end].replace(" ", "")) == {"="}
            end += 1
        if rules < 3:
            fail(f"the table in {args.doc} does not end")
        lines[marker + 2:end] = table
        open(args.doc, "w").write("\n".join(lines))
        print(f"cell_table: table written to {args.doc}")
    else:
        print("\n".join(table))
    print(f"decap {decap[0]:,} cells, {decap[1]:,.0f} um2; fill {fill[0]:,} cells, {fill[1]:,.0f} um2; "
          f"not in the table", file=sys.stderr)


if __name__ == "__main__":
    main()
