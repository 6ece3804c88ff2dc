#!/usr/bin/env python3
import argparse
import re
import sys

# DEF orientations as matrices (xx, xy, yx, yy)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
NAMES = {matrix: name for name, matrix in ORIENTATIONS.items()}

# the partition and every memory shape of the kit, withdrawn ones included, so a check can see them
MACRO = re.compile(r"^(tlsu_part|fake\w+)$")
PLACED = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    units = None
    die = None
    macros = []
    statement = ""
    in_components = False
    with open(path) as lines:
        for line in lines:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = PLACED.match(statement.strip())
            statement = ""
            if match and MACRO.match(match.group(2)):
                name, master, x, y, orientation = match.groups()
                macros.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if units is None or die is None or not in_components:
        raise SystemExit(f"macro map: {path} has no UNITS, DIEAREA or COMPONENTS")
    return units, die, macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def multiply(first, second):
    a, b, c, d = first
    e, f, g, h = second
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def apply(matrix, x, y):
    a, b, c, d = matrix
    return a * x + b * y, c * x + d * y


def box(matrix, width, height):
    corners = [apply(matrix, x, y) for x in (0, width) for y in (0, height)]
    return min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners)


def placed_in_top(parent, parent_size, child, child_size):
    # a DEF location is the lower left corner of the turned outline
    parent_x, parent_y, parent_orientation = parent
    child_x, child_y, child_orientation = child
    matrix = ORIENTATIONS[parent_orientation]
    left, bottom, _, _ = box(matrix, *parent_size)
    child_box = box(ORIENTATIONS[child_orientation], *child_size)
    child_width = child_box[2] - child_box[0]
    child_height = child_box[3] - child_box[1]
    corners = [apply(matrix, child_x + dx, child_y + dy) for dx in (0, child_width) for dy in (0, child_height)]
    x = parent_x - left + min(corner[0] for corner in corners)
    y = parent_y - bottom + min(corner[1] for corner in corners)
    orientation = NAMES[multiply(matrix, ORIENTATIONS[child_orientation])]
    return x, y, orientation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the memories' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_units, _, top_macros = read_def(args.top_def)
    part_units, part_die, part_macros = read_def(args.part_def)
    part_size = (part_die[0] / part_units, part_die[1] / part_units)
    sizes = lef_sizes(args.lef)

    rows = []
    for name, master, x, y, orientation in top_macros:
        rows.append((name, master, "tlsu", x / top_units, y / top_units, orientation,
                     x / top_units, y / top_units, orientation))
        if master != "tlsu_part":
            continue
        for inner, inner_master, inner_x, inner_y, inner_orientation in part_macros:
            local = (inner_x / part_units, inner_y / part_units, inner_orientation)
            if inner_master in sizes:
                placed = placed_in_top((x / top_units, y / top_units, orientation), part_size, local, sizes[inner_master])
            else:
                # listed all the same, so that the map's check sees the shape
                print(f"macro map: no LEF gives the size of {inner_master}, so {name}/{inner} has no place in the top")
                placed = (None, None, "-")
            rows.append((f"{name}/{inner}", inner_master, "tlsu_part", *placed, *local))

    with open(args.out, "w") as out:
        out.write("# generated by scripts/macro_map.py from the final DEFs of both levels; do not edit\n")
        out.write("# x_um and y_um are the lower left corner in the top's die, level_ the same in the instance's own level\n")
        out.write("path\tcell\tlevel\tx_um\ty_um\torientation\tlevel_x_um\tlevel_y_um\tlevel_orientation\n")
        for path, master, level, x, y, orientation, level_x, level_y, level_orientation in rows:
            place = "-\t-" if x is None else f"{x:.3f}\t{y:.3f}"
            out.write(f"{path}\t{master}\t{level}\t{place}\t{orientation}\t"
                      f"{level_x:.3f}\t{level_y:.3f}\t{level_orientation}\n")
    print(f"macro map: {len(rows)} instances in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
