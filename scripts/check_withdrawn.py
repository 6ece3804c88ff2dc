#!/usr/bin/env python3
import re
import sys

WITHDRAWN = ["fakeram7_64x256"]


def main(paths):
    if not paths:
        print("FAIL withdrawn: no netlist or layout given")
        return 1
    found = 0
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            print(f"FAIL withdrawn: cannot read {path}: {error}")
            return 1
        if not text.strip():
            print(f"FAIL withdrawn: {path} is empty")
            return 1
        for shape in WITHDRAWN:
            hits = len(re.findall(rf"(?<![\w$]){re.escape(shape)}(?![\w$])", text))
            if hits:
                print(f"FAIL withdrawn: {path} names {shape} {hits} times")
                found += hits
    if found:
        return 1
    print(f"PASS withdrawn: {len(paths)} files, no {', '.join(WITHDRAWN)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
