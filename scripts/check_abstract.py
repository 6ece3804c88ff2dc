#!/usr/bin/env python3
"""Checks that a block's LEF abstract covers its layout on the named layers.

Every shape that the block's GDS draws on a named layer must lie inside the
abstract's blockage or pin shapes on that layer; a shape outside them is metal
that a level above would be free to route into. The GDS is read flat, with the
macro's name as its top cell.

    check_abstract.py --lef block.lef --gds block.gds --layer M5=50/0

Prints PASS or FAIL with the uncovered area and the first places; a file that
cannot be read, a missing cell or a layer with no shape in the abstract fails.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def read_lef(path):
    """Returns the macro's name, its units and {layer: [(x0, y0, x1, y1)]} of pins and blockages."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    shapes = {}
    layer = None
    in_macro = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = True
        elif words[0] == "LAYER" and in_macro:
            layer = words[1]
        elif words[0] == "RECT" and in_macro:
            values = [w for w in words[1:] if w != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                x0, y0, x1, y1 = (float(v) for v in values[:4])
            except ValueError:
                fail(f"{path}:{number}: cannot read the rectangle: {line.strip()}")
            if layer is None:
                fail(f"{path}:{number}: a rectangle before any LAYER")
            shapes.setdefault(layer, []).append((x0, y0, x1, y1))
        elif words[0] in ("POLYGON", "PATH"):
            fail(f"{path}:{number}: {words[0]} is not read by this check")
    return macro.group(1), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", action="append", required=True,
                        help="NAME=LAYER/DATATYPE of the GDS, for example M5=50/0")
    parser.add_argument("--cell", help="top cell of the GDS, the macro's name if not given")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"the klayout module is not available: {error}")

    macro, lef_shapes = read_lef(args.lef)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises its own RuntimeError on a bad file
        fail(f"cannot read {args.gds}: {error}")
    cell = layout.cell(args.cell or macro)
    if cell is None:
        fail(f"no cell {args.cell or macro} in {args.gds}")
    dbu = layout.dbu

    status = 0
    for entry in args.layer:
        match = re.fullmatch(r"(\S+)=(\d+)/(\d+)", entry)
        if not match:
            fail(f"cannot read --layer {entry}")
        name, number, datatype = match.group(1), int(match.group(2)), int(match.group(3))
        rects = lef_shapes.get(name)
        if not rects:
            fail(f"the abstract has no shape on {name}")
        covered = db.Region()
        for x0, y0, x1, y1 in rects:
            covered.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        covered.merge()
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"{args.gds} has no layer {number}/{datatype} for {name}")
        drawn = db.Region(cell.begin_shapes_rec(index))
        drawn.merge()
        if drawn.is_empty():
            fail(f"{args.gds} draws nothing on {name} ({number}/{datatype}) in {cell.name}")
        outside = drawn - covered
        area = outside.area() * dbu * dbu
        if outside.is_empty():
            print(f"PASS abstract: {name}: the {drawn.count()} shapes of {cell.name} lie inside the abstract's "
                  f"{len(rects)} rectangles")
        else:
            status = 1
            places = ", ".join(f"({b.left * dbu:.3f} {b.bottom * dbu:.3f}) to ({b.right * dbu:.3f} {b.top * dbu:.3f})"
                               for b in list(outside.each())[:5] for b in [b.bbox()])
            print(f"FAIL abstract: {name}: {outside.count()} pieces of {cell.name}'s metal, {area:.4f} um2, "
                  f"lie outside the abstract: {places}")
    sys.exit(status)


if __name__ == "__main__":
    main()
