#!/usr/bin/env python3
# Reads a BSDL file with the cb_bsdl_parser package from PyPI, which must be installed, and
# exits 1 on any syntax error, on input left unread, or on a failed check.

import os
import re
import sys

from antlr4 import CommonTokenStream, InputStream, Token
from antlr4.error.ErrorListener import ErrorListener
from cb_bsdl_parser import CBBsdl
from cb_bsdl_parser.CBBsdlLexer import CBBsdlLexer
from cb_bsdl_parser.CBBsdlParser import CBBsdlParser


class Errors(ErrorListener):
    def __init__(self):
        super().__init__()
        self.found = []

    def syntaxError(self, recognizer, symbol, line, column, message, error):
        self.found.append(f"line {line}:{column} {message}")


def main():
    path = os.path.abspath(sys.argv[1])
    text = open(path).read()
    failures = []

    def judge(held, what):
        print(f"{'PASS' if held else 'FAIL'} {what}")
        if not held:
            failures.append(what)

    # syntax, to the end of the file
    errors = Errors()
    lexer = CBBsdlLexer(InputStream(text))
    lexer.removeErrorListeners()
    lexer.addErrorListener(errors)
    stream = CommonTokenStream(lexer)
    parser = CBBsdlParser(stream)
    parser.removeErrorListeners()
    parser.addErrorListener(errors)
    parser.bsdl()
    judge(not errors.found, "syntax" + (f": {'; '.join(errors.found[:5])}" if errors.found else ""))
    left = stream.LA(1) != Token.EOF
    judge(not left, "the parser reads to the end of the file" +
          (f", it stops at line {stream.LT(1).line}: {stream.LT(1).text}" if left else ""))
    if failures:
        sys.exit(1)

    bsdl = CBBsdl(path, run_checks=False)

    # the parser's own checks
    for name in ("check_entity_name", "check_bsr_length", "check_ports_and_pin_map_length",
                 "check_port_to_pin_mapping", "check_pin_to_port_mapping"):
        try:
            getattr(bsdl, name)()
            judge(True, name)
        except Exception as error:
            judge(False, f"{name}: {type(error).__name__} {error}")

    # The parser names the bits of a vector port x.0 but the boundary cells' ports x(0), so its
    # own check of the cells against the ports fails on every vector: compare them here.
    ports = bsdl.get_ports()
    cells = bsdl.get_bsr()
    strays = [cell for cell in cells.values()
              if re.sub(r"\((\d+)\)$", r".\1", cell["cell_port_name"]) not in ports]
    judge(not strays, f"{len(cells)} boundary cells on declared ports" +
          (f", not: {[cell['cell_port_name'] for cell in strays]}" if strays else ""))

    # The parser counts pins only for the packages that it names, so the pad numbers are counted
    # here, and each once.
    numbers = sorted(int(number) for number in bsdl.get_pin_map())
    judge(numbers == list(range(1, len(numbers) + 1)), f"pads 1 to {len(numbers)}, each mapped once")

    # the parser gives the first opcode of each instruction
    length = int(bsdl.get_instr_len())
    for name in ("BYPASS", "EXTEST", "SAMPLE", "PRELOAD"):
        try:
            code = bsdl.get_instr_opcode(name)
            judge(0 <= code < 2 ** length, f"{name} has the opcode {code:0{length}b} of {length} bits")
        except Exception as error:
            judge(False, f"{name} has no opcode: {error}")
    try:
        judge(bsdl.get_instr_opcode("BYPASS") == 2 ** length - 1, f"BYPASS is {'1' * length}")
    except Exception as error:
        judge(False, f"BYPASS is {'1' * length}: {error}")

    if failures:
        print(f"{path}: {len(failures)} checks failed")
        sys.exit(1)
    print(f"{path}: read by cb_bsdl_parser, every check passed")


if __name__ == "__main__":
    main()
