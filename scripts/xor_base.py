# Run by klayout in batch mode with these variables: old_file, new_file, report_file, and
# optionally layer_file (the kit's layer properties) and threads.
import itertools
import os
import sys
import time
import xml.etree.ElementTree as xml
import klayout.db as db

thread_count = int(globals().get("threads") or 4)

# kit layers that a change of the metal stack may touch, with the reason given in the report
left_out = (
    ("metal stack, rewired and refilled by a metal-only change",
     ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
      "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "MIM", "Vmim"]),
    ("markers of the metal levels (metal fill blockage, extraction)", ["NoMetFiller", "NoRCX"]),
    ("above or behind the metal stack (passivation, pad openings, back side, bonding)",
     ["Passiv", "dfpad", "Polimide", "BackMetal1", "BackPassiv", "Redist",
      "IntBondVia", "IntBondMet", "DevBondVia", "DevBondMet"]),
    ("labels only, no mask shapes", ["TEXT"]),
)

report = []
started = time.time()


def say(line):
    report.append(line)
    print(line, flush=True)


def read_layer_table(path):
    numbers = {}
    names = {}
    for properties in xml.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0].strip()
        if "/" not in source:
            continue
        layer, datatype = (int(part) for part in source.split("/"))
        base = name.split(".")[0]
        if numbers.setdefault(base, layer) != layer:
            raise RuntimeError(f"{path}: {base} has layer numbers {numbers[base]} and {layer}")
        names[(layer, datatype)] = name
    if not numbers:
        raise RuntimeError(f"{path}: no layers")
    return numbers, names


def load(path, skipped):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such file")
    mapping = "*/* : */*\n" + "\n".join(f"-{layer}/*" for layer in sorted(skipped))
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap.from_string(mapping)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def box_text(box, dbu):
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


def compare():
    layer_table = globals().get("layer_file")
    if not layer_table:
        if "PDK_ROOT" not in os.environ:
            raise RuntimeError("neither layer_file nor PDK_ROOT is set")
        layer_table = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    numbers, names = read_layer_table(layer_table)
    layer_names = {layer: base for base, layer in numbers.items()}
    skipped = set()
    for reason, group in left_out:
        missing = [name for name in group if name not in numbers]
        if missing:
            raise RuntimeError(f"{layer_table}: no layer {' '.join(missing)}")
        skipped |= {numbers[name] for name in group}
    compared = sorted((layer, base) for base, layer in numbers.items() if layer not in skipped)

    old_layout, old_top = load(old_file, skipped)
    new_layout, new_top = load(new_file, skipped)
    say(f"old: {old_file} (top {old_top.name}, dbu {old_layout.dbu})")
    say(f"new: {new_file} (top {new_top.name}, dbu {new_layout.dbu})")
    say(f"layer table: {layer_table}")
    if old_top.name != new_top.name:
        raise RuntimeError(f"top cells differ: {old_top.name} and {new_top.name}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
    dbu = old_layout.dbu

    say("compared, every datatype: " + ", ".join(f"{base} {layer}" for layer, base in compared))
    for reason, group in left_out:
        say(f"left out, {reason}: " + ", ".join(f"{name} {numbers[name]}" for name in group))

    # pairs in either file, each of which must be on a layer of the kit
    present = []
    for layout, top in ((old_layout, old_top), (new_layout, new_top)):
        found = {}
        for index in layout.layer_indexes():
            if not top.begin_shapes_rec(index).at_end():
                info = layout.get_info(index)
                found[(info.layer, info.datatype)] = index
        present.append(found)
    old_present, new_present = present
    pairs = set(old_present) | set(new_present)
    unknown = sorted(pair for pair in pairs if pair[0] not in layer_names)
    if unknown:
        raise RuntimeError("layers not in the kit's table: " + " ".join(f"{l}/{d}" for l, d in unknown))

    store = db.DeepShapeStore()
    store.threads = thread_count
    failed = []
    say(f"{'pair':<8} {'name':<22} {'old shapes':>11} {'new shapes':>11} {'old texts':>9} {'new texts':>9} "
        f"{'xor um2':>12} {'xor count':>9} {'s':>5}  result")
    for layer, datatype in sorted(pairs):
        start = time.time()
        name = names.get((layer, datatype), f"{layer_names[layer]}.{datatype}")
        old_index = old_present.get((layer, datatype))
        new_index = new_present.get((layer, datatype))
        sides = []
        for layout, top, index in ((old_layout, old_top, old_index), (new_layout, new_top, new_index)):
            if index is None:
                sides.append((db.Region(), 0))
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            texts = db.Texts(top.begin_shapes_rec(index), store).count()
            sides.append((region, texts))
        (old_region, old_texts), (new_region, new_texts) = sides
        old_count = old_region.count()
        new_count = new_region.count()
        difference = old_region ^ new_region
        area = difference.area() * dbu * dbu
        count = difference.count()
        notes = []
        if old_index is None or new_index is None:
            notes.append("only in the " + ("new" if old_index is None else "old") + " file")
        if old_texts != new_texts:
            notes.append("text counts differ")
        # equal merged areas back up an empty XOR of two hierarchies that may differ
        if count == 0 and old_region.area() != new_region.area():
            notes.append("empty XOR with unequal areas")
        if count:
            boxes = [box_text(polygon.bbox(), dbu) for polygon in itertools.islice(difference.each(), 3)]
            notes.append(f"xor box {box_text(difference.bbox(), dbu)}, first {' '.join(boxes)}")
        if count or notes:
            failed.append(f"{layer}/{datatype}")
        result = "FAIL " + "; ".join(notes) if count or notes else "pass"
        say(f"{f'{layer}/{datatype}':<8} {name:<22} {old_count:>11} {new_count:>11} {old_texts:>9} {new_texts:>9} "
            f"{area:>12.4f} {count:>9} {time.time() - start:>5.1f}  {result}")

    absent = [f"{base} {layer}" for layer, base in compared if not any(pair[0] == layer for pair in pairs)]
    say("compared layers absent from both files: " + (", ".join(absent) if absent else "none"))
    say(f"{len(pairs)} pairs, {len(failed)} failing{': ' + ' '.join(failed) if failed else ''}, "
        f"{store.threads} threads, {time.time() - started:.0f} s")
    return not failed


if os.path.exists(report_file):
    os.remove(report_file)
try:
    passed = compare()
except Exception as error:
    say(f"error: {error}")
    passed = False
say("XOR PASS" if passed else "XOR FAIL")
os.makedirs(os.path.dirname(os.path.abspath(report_file)), exist_ok=True)
with open(report_file, "w") as output:
    output.write("\n".join(report) + "\n")
# klayout ends with status 0 on sys.exit with a message, so only numbers are passed
sys.exit(0 if passed else 1)
