#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network leaves a pin of the net apart from the others.

The route stage calls it on the extracted wires of the routed design. A net is open in the
extraction when its *CONN pins do not all fall into one component of its *RES network;
such a net is printed by name, one a line, with the SPEF's escapes taken off. A net with
one pin, or with no *RES section, is judged by its pins alone. The script fails on a file
that it cannot parse, or one that holds no net."""
import sys


def unescape(name):
    out = []
    i = 0
    while i < len(name):
        if name[i] == "\\" and i + 1 < len(name):
            out.append(name[i + 1])
            i += 2
        else:
            out.append(name[i])
            i += 1
    return "".join(out)


def main(path):
    names = {}
    nets = 0
    opens = []
    section = None
    net = None
    pins = []
    parent = {}

    def find(a):
        while parent.setdefault(a, a) != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    def node(text):
        # a node is *net:index, *inst:pin or a port; its net part may be a name map index
        return text

    with open(path) as spef:
        in_map = False
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                in_map = True
                continue
            if in_map and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = words[1]
                continue
            in_map = False
            if head == "*D_NET":
                if len(words) < 3:
                    sys.exit(f"{path}:{number}: *D_NET line not understood")
                net = words[1]
                pins = []
                parent = {}
                section = None
                nets += 1
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = head
            elif head == "*END":
                if net is None:
                    sys.exit(f"{path}:{number}: *END outside a net")
                if len(pins) > 1 and len({find(p) for p in pins}) > 1:
                    opens.append(unescape(names.get(net, net)))
                net = None
                section = None
            elif net is not None and section == "*CONN":
                if head in ("*I", "*P"):
                    if len(words) < 3:
                        sys.exit(f"{path}:{number}: *CONN line not understood")
                    pins.append(node(words[1]))
                    find(words[1])
                elif head == "*N":
                    pass
                else:
                    sys.exit(f"{path}:{number}: *CONN line not understood")
            elif net is not None and section == "*RES":
                if len(words) != 4 or not words[0].isdigit():
                    sys.exit(f"{path}:{number}: *RES line not understood")
                a, b = find(words[1]), find(words[2])
                parent[a] = b
    if nets == 0:
        sys.exit(f"{path}: no net")
    for name in opens:
        print(name)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE")
    main(sys.argv[1])
