#!/usr/bin/env python3
import csv
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_withdrawn

PARTITIONS = 8
REGISTER_FILES = 8
COLUMNS = ["path", "cell", "level", "x_um", "y_um", "orientation", "level_x_um", "level_y_um", "level_orientation"]


def main(path):
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        print(f"FAIL macro-map: cannot read {path}: {error}")
        return 1
    reader = csv.DictReader(lines, delimiter="\t")
    if reader.fieldnames != COLUMNS:
        print(f"FAIL macro-map: {path} has the columns {reader.fieldnames}, not {COLUMNS}")
        return 1
    rows = list(reader)

    failures = []
    for row in rows:
        if None in row.values() or None in row:
            failures.append(f"row of {row.get('path')} has the wrong number of fields")
    partitions = [row["path"] for row in rows if row["cell"] == "tlsu_part"]
    register_files = [row["path"] for row in rows if row["cell"] == "fakeregfile_128x64"]
    if len(partitions) != PARTITIONS or len(set(partitions)) != PARTITIONS:
        failures.append(f"{len(set(partitions))} distinct tlsu_part instances in {len(partitions)} rows, not {PARTITIONS}")
    if len(register_files) != PARTITIONS * REGISTER_FILES or len(set(register_files)) != len(register_files):
        failures.append(f"{len(set(register_files))} distinct fakeregfile_128x64 instances in {len(register_files)} rows, "
                        f"not {PARTITIONS * REGISTER_FILES}")
    owners = Counter(path.split("/")[0] for path in register_files)
    for partition in partitions:
        if owners[partition] != REGISTER_FILES:
            failures.append(f"{partition} holds {owners[partition]} register files, not {REGISTER_FILES}")
    for owner in sorted(set(owners) - set(partitions)):
        failures.append(f"{owners[owner]} register files lie in {owner}, which is not a partition of the map")

    # the withdrawn shape by its own check, on the map's text
    if check_withdrawn.main([path]):
        failures.append("a withdrawn shape is listed")

    for failure in failures:
        print(f"FAIL macro-map: {failure}")
    if failures:
        return 1
    print(f"PASS macro-map: {len(partitions)} partitions, {len(register_files)} register files in {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL macro-map: give one map")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
