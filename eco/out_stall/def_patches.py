"""Patch rectangles of the regular nets' wires in a DEF

Usage: python3 eco/out_stall/def_patches.py LAYOUT.def PATCHES.txt

The detailed router adds small rectangles to wires (RECT in a routing
statement, relative to the point before it), which OpenDB's wire path
iterator does not return: in a trial, released patches that the ECO did not
see shorted eight new cells and rerouted nets in the layout. This writes one
line for each, 'NET LAYER X0 Y0 X1 Y1' in database units, in the order of
the DEF. Any routing statement that it cannot read stops it.
"""

import re
import sys


def patches(path):
    found = []
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                found.extend(read_net(" ".join(statement)))
                statement = []
    if not in_nets:
        raise SystemExit(f"def patches: no NETS section in {path}")
    if statement:
        raise SystemExit("def patches: the NETS section ends inside a statement")
    return found


def read_net(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise SystemExit(f"def patches: a net statement starts with {tokens[0]}")
    name = tokens[1]
    found = []
    layer = None
    last = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "RECT":
            if layer is None or last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise SystemExit(f"def patches: a RECT of {name} without a layer and point before it")
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = last
            found.append((name, layer, x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
            index += 7
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise SystemExit(f"def patches: a point of {name} with {len(values)} values")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            index = close + 1
            continue
        index += 1
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    found = patches(sys.argv[1])
    with open(sys.argv[2], "w") as handle:
        for entry in found:
            handle.write(" ".join(str(value) for value in entry) + "\n")
    print(f"def patches: {len(found)} patch rectangles in {sys.argv[1]}")


if __name__ == "__main__":
    main()
