#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS announces {section.group(1)} and lists {len(masters)}")
    return masters


# cells of the named module, or of the only one
def netlist_masters(text, module):
    bodies = dict(re.findall(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.S | re.M))
    if not bodies:
        raise ValueError("no module")
    if module is None:
        if len(bodies) > 1:
            raise ValueError(f"{len(bodies)} modules, name one with --module")
        module = next(iter(bodies))
    if module not in bodies:
        raise ValueError(f"no module {module}")
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", bodies[module], re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or Verilog netlist of one level")
    parser.add_argument("--module", help="module to count in a netlist that holds several")
    parser.add_argument("--max-percent", type=float, default=32.0)
    args = parser.parse_args()

    try:
        text = open(args.layout, errors="replace").read()
        if re.search(r"^\s*COMPONENTS\s", text, re.M):
            masters = def_masters(text)
        else:
            masters = netlist_masters(text, args.module)
    except (OSError, ValueError) as error:
        print(f"FAIL vt-share: {args.layout}: {error}")
        return 2

    flavors = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and not master.startswith(PHYSICAL):
            flavors[FLAVOR[match.group(1)]] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL vt-share: {args.layout} holds no standard cell")
        return 2

    share = 100.0 * flavors["SLVT"] / cells
    split = ", ".join(f"{name} {flavors[name]} ({100.0 * flavors[name] / cells:.1f}%)"
                      for name in ("LVT", "RVT", "SLVT", "SRAM") if flavors[name])
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"{verdict} vt-share: {args.layout}: {cells} standard cells, SLVT {share:.1f}% "
          f"(at most {args.max_percent:g}%); {split}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
