#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

WORDS = {"two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}
TAP_PINS = {"tck", "tms", "tdi", "tdo", "trst_n"}
SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
# SCAN hands the link pins to the scan chains, so board tests must not load it
PRIVATE = {"SCAN"}


def fail(text):
    print(f"bsdl: {text}", file=sys.stderr)
    sys.exit(1)


def section(lines, title, source):
    for index, line in enumerate(lines[:-1]):
        if line == title and re.fullmatch(r"[=-]+", lines[index + 1]) and len(lines[index + 1]) >= len(title):
            body = []
            for line, after in zip(lines[index + 2:], lines[index + 3:] + [""]):
                if line and re.fullmatch(r"=+", after) and len(after) >= len(line):
                    break
                body.append(line)
            return body
    fail(f"{source} has no section {title}")


# rows of the first simple table whose header starts with first_header
def simple_table(lines, first_header):
    for index, line in enumerate(lines):
        if not re.fullmatch(r"=+( +=+)+", line) or index + 2 >= len(lines):
            continue
        header = lines[index + 1].split()
        if not header or header[0] != first_header or not re.fullmatch(r"=+( +=+)+", lines[index + 2]):
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        rows = []
        for row in lines[index + 3:]:
            if re.fullmatch(r"=+( +=+)+", row):
                return rows
            cells = []
            for number, (start, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(row)
                cells.append(row[start:stop].strip())
            if cells[0]:
                rows.append(cells)
            elif rows:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        fail(f"the table headed {first_header} does not end")
    return None


def expand_bits(text):
    ranged = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", text)
    if ranged:
        return [f"{ranged.group(1)}[{bit}]" for bit in range(int(ranged.group(2)), int(ranged.group(3)) + 1)]
    if re.fullmatch(r"\w+(\[\d+\])?", text):
        return [text]
    fail(f"cannot read the pin '{text}'")


def read_documents(interface_path, spec_path, pinout_path):
    interface = open(interface_path).read().split("\n")

    # ports from the pin table
    ports = []
    for cells in simple_table(section(interface, "Pins", "the interface document"), "pin") or []:
        if not cells[2].isdigit() or cells[1] not in ("in", "out", "inout"):
            fail(f"cannot read the pin table row {cells}")
        ports.append((cells[0], cells[1], int(cells[2]), cells[4]))
    if not ports:
        fail("the interface document has no pin table")

    # TAP: length, capture value and the boundary register
    tap_text = "\n".join(section(interface, "Test access port", "the interface document"))
    length = re.search(r"instruction register is (\w+) bits wide", tap_text)
    capture = re.search(r"captures ([01]+)", tap_text)
    if not length or length.group(1) not in WORDS or not capture:
        fail("the interface document's Test access port gives no instruction length or capture value")
    length = WORDS[length.group(1)]
    capture = capture.group(1)
    cells_total = re.search(r"boundary register has (\d+) cells", tap_text)
    if not cells_total:
        fail("the interface document gives no length of the boundary register")
    boundary = []
    for cells in simple_table(tap_text.split("\n"), "bits") or []:
        bits = cells[0].split("-")
        first, last = int(bits[0]), int(bits[-1])
        pins = expand_bits(cells[1])
        if last - first + 1 != len(pins) or cells[2] not in ("input", "output", "observe"):
            fail(f"cannot read the boundary register row {cells}")
        boundary += [(first + offset, pin, cells[2]) for offset, pin in enumerate(pins)]
    if [cell[0] for cell in boundary] != list(range(int(cells_total.group(1)))):
        fail(f"the boundary register table does not give bits 0 to {int(cells_total.group(1)) - 1} once each")

    # instructions: the interface document's table, or the specification's that it refers to
    source = "the interface document, section Test access port"
    instructions = simple_table(tap_text.split("\n"), "instruction")
    if instructions is None:
        if "listed in the specification, section Test access" not in " ".join(tap_text.split()):
            fail("the interface document has no instruction table and names none")
        spec = open(spec_path).read().split("\n")
        instructions = simple_table(section(spec, "Test access", "the specification"), "instruction")
        source = "the specification, section Test access"
    if not instructions:
        fail("no instruction table found")

    # pad numbers
    pads = {}
    for cells in simple_table(section(open(pinout_path).read().split("\n"), "Pads", "the pinout"), "pad") or []:
        pads.setdefault(cells[2], []).append(int(cells[0]))
    if not pads:
        fail("the pinout has no pad table")
    return ports, length, capture, boundary, instructions, source, pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--pinout", default="doc/pinout.rst")
    parser.add_argument("--out", default="doc/dfe_chip.bsd")
    args = parser.parse_args()
    ports, length, capture, boundary, instructions, source, pads = read_documents(args.interface, args.spec, args.pinout)

    # opcodes; BYPASS takes every code that no other instruction has
    opcodes = {}
    registers = {}
    for name, code, register in (row[:3] for row in instructions):
        if not re.fullmatch(r"[01]{%d}" % length, code):
            fail(f"instruction {name} has the code '{code}', not {length} bits")
        for part in name.split("/"):
            opcodes.setdefault(part, []).append(code)
            registers[part] = register
    used = {code for codes in opcodes.values() for code in codes}
    codes = [row[1] for row in instructions]
    if len(codes) != len(set(codes)):
        fail("the instruction table gives two rows one code")
    if "every unused code" in registers["BYPASS"]:
        opcodes["BYPASS"] += [format(code, f"0{length}b") for code in range(2 ** length) if format(code, f"0{length}b") not in used]
    for needed in ("EXTEST", "SAMPLE", "PRELOAD", "BYPASS"):
        if needed not in opcodes:
            fail(f"the instruction table has no {needed}")
    if opcodes["BYPASS"][0] != "1" * length:
        fail("BYPASS is not all ones")

    # data registers by instruction
    access = {}
    for name, register in registers.items():
        text = register.lower()
        width = re.search(r"(\d+) bits", text)
        if text.startswith("boundary"):
            access.setdefault("BOUNDARY", []).append(name)
        elif text.startswith("bypass"):
            access.setdefault("BYPASS", []).append(name)
        elif width:
            access.setdefault(f"{name}_REGISTER[{width.group(1)}]", []).append(name)
        else:
            fail(f"cannot read the data register of {name}: '{register}'")

    # ports in the pin table's order, the supplies after them
    declarations = []
    pin_map = []
    for name, direction, width, function in ports:
        mode = {"in": "in", "out": "out", "inout": "inout"}[direction]
        kind = "bit" if width == 1 else f"bit_vector(0 to {width - 1})"
        declarations.append(f"{name} : {mode} {kind}")
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        missing = [bit for bit in bits if bit not in pads]
        if missing:
            fail(f"the pinout has no pad for {', '.join(missing)}")
        numbers = [str(pads[bit][0]) for bit in bits]
        pin_map.append(f"{name} : {numbers[0]}" if width == 1 else f"{name} : ({', '.join(numbers)})")
    for name in SUPPLIES:
        if name not in pads:
            fail(f"the pinout has no {name} pad")
        declarations.append(f"{name} : linkage bit_vector(0 to {len(pads[name]) - 1})")
        pin_map.append(f"{name} : ({', '.join(str(number) for number in pads[name])})")
    named = {port[0] for port in ports} | set(SUPPLIES)
    strays = sorted({pad for pad in pads if re.sub(r"\[\d+\]$", "", pad) not in named})
    if strays:
        fail(f"the pinout has pads that the pin table does not give: {', '.join(strays)}")
    if not TAP_PINS <= named:
        fail("the pin table lacks a TAP pin")
    tck = next(port for port in ports if port[0] == "tck")
    frequency = re.search(r"(\d+(?:\.\d+)?) MHz at most", tck[3])
    if not frequency:
        fail("the pin table gives no highest tck frequency")

    # boundary cells: inputs and clocks observe only, outputs drive from their update stage
    cells = []
    for number, pin, kind in sorted(boundary, reverse=True):
        port = re.sub(r"\[(\d+)\]$", r"(\1)", pin)
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = next((port[1] for port in ports if port[0] == base), None)
        if direction is None or base in TAP_PINS:
            fail(f"boundary cell {number} is on {pin}, which is no system pin of the pin table")
        if (kind == "output") != (direction == "out"):
            fail(f"boundary cell {number} is an {kind} cell on the {direction}put {pin}")
        if kind == "input":
            cells.append(f"{number} (BC_4, {port}, input, X)")
        elif kind == "observe":
            cells.append(f"{number} (BC_4, {port}, observe_only, X)")
        else:
            cells.append(f"{number} (BC_1, {port}, output2, X)")
    covered = {re.sub(r"\[\d+\]$", "", pin) for _, pin, _ in boundary}
    uncovered = [port[0] for port in ports if port[0] not in covered and port[0] not in TAP_PINS]
    if uncovered:
        fail(f"system pins without a boundary cell: {', '.join(uncovered)}")

    def strings(items, indent="    "):
        return " &\n".join(f'{indent}"{item}{", " if k + 1 < len(items) else ""}"' for k, item in enumerate(items))

    opcode_items = [f"{name} ({', '.join(codes)})" for name, codes in opcodes.items()]
    access_items = [f"{register} ({', '.join(names)})" for register, names in access.items()]
    private = [name for name in opcodes if name in PRIVATE]
    package = f"PADS{sum(len(numbers) for numbers in pads.values())}"
    header = textwrap.fill(
        f"Generated by scripts/bsdl.py (make bsdl) from the pin table and the boundary register of the "
        f"interface document, the instruction table of {source}, and the pad numbers of the pinout, "
        f"which is generated from the final layout. Edit those, not this file.", 94)
    port_lines = ";\n".join(f"    {line}" for line in declarations)
    text = f"""{chr(10).join('-- ' + line for line in header.split(chr(10)))}

entity dfe_chip is

  generic (PHYSICAL_PIN_MAP : string := "{package}");

  port (
{port_lines}
  );

  use STD_1149_1_2001.all;

  attribute COMPONENT_CONFORMANCE of dfe_chip : entity is "STD_1149_1_2001";

  attribute PIN_MAP of dfe_chip : entity is PHYSICAL_PIN_MAP;

  constant {package} : PIN_MAP_STRING :=
{strings(pin_map)};

  attribute TAP_SCAN_IN of tdi : signal is true;
  attribute TAP_SCAN_MODE of tms : signal is true;
  attribute TAP_SCAN_OUT of tdo : signal is true;
  attribute TAP_SCAN_RESET of trst_n : signal is true;
  attribute TAP_SCAN_CLOCK of tck : signal is ({float(frequency.group(1)):.1f}e6, LOW);

  attribute INSTRUCTION_LENGTH of dfe_chip : entity is {length};

  attribute INSTRUCTION_OPCODE of dfe_chip : entity is
{strings(opcode_items)};

  attribute INSTRUCTION_CAPTURE of dfe_chip : entity is "{capture}";
{f'{chr(10)}  attribute INSTRUCTION_PRIVATE of dfe_chip : entity is "{", ".join(private)}";{chr(10)}' if private else ''}
  attribute REGISTER_ACCESS of dfe_chip : entity is
{strings(access_items)};

  attribute BOUNDARY_LENGTH of dfe_chip : entity is {len(boundary)};

  attribute BOUNDARY_REGISTER of dfe_chip : entity is
    -- num cell port function safe
{strings(cells)};

  attribute DESIGN_WARNING of dfe_chip : entity is
    "trst_n has no pull resistor and must be held low whenever the TAP is idle. " &
    "SCAN hands the link pins to the scan chains.";

end dfe_chip;
"""
    check(text, len(boundary), {port[0] for port in ports} | set(SUPPLIES), package)
    with open(args.out, "w") as bsdl:
        bsdl.write(text)
    print(f"bsdl: {len(declarations)} ports, {len(opcodes)} instructions and {len(boundary)} boundary cells "
          f"written to {args.out}")


# own reading of what was written: balanced strings and parentheses, every port mapped once
def check(text, length, names, package):
    body = re.sub(r"--[^\n]*", "", text)
    if body.count('"') % 2:
        fail("an unbalanced string in the description")
    if body.count("(") != body.count(")"):
        fail("unbalanced parentheses in the description")
    mapped = re.search(r"constant %s : PIN_MAP_STRING :=\s*(.*?);" % package, body, re.S)
    if not mapped:
        fail("no pin map in the description")
    entries = "".join(re.findall(r'"([^"]*)"', mapped.group(1)))
    mapped_names = [item.split(":")[0].strip() for item in re.split(r",\s*(?![^()]*\))", entries) if item.strip()]
    if sorted(mapped_names) != sorted(names):
        fail("the pin map does not give every port exactly once")
    numbers = re.findall(r"\d+", entries)
    if len(numbers) != len(set(numbers)):
        fail("a pad number stands twice in the pin map")
    register = re.search(r"BOUNDARY_REGISTER of dfe_chip : entity is(.*?);", body, re.S)
    if not register or len(re.findall(r'"\d+ \(', register.group(1))) != length:
        fail("the boundary register does not list every cell")


if __name__ == "__main__":
    main()
