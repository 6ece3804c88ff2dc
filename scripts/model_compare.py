#!/usr/bin/env python3
"""Compare a level's boundary timed by its Liberty model with its netlist."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CLASSES = {
    "into": "top registers into partitions",
    "into_from_ports": "top inputs into partitions",
    "out_of": "out of partitions to top registers",
    "out_to_ports": "out of partitions to top outputs",
    "between": "out of a partition into another",
    "top": "top registers to top registers",
}


def fail(message):
    print(f"FAIL model-check: {message}")
    sys.exit(1)


def read_session(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"cannot read {path}")
    session = {"reference": {}, "ports": [], "classes": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            clock, pin, late, early = fields[1:5]
            session["reference"][clock] = (pin, float(late), float(early))
        elif fields[0] == "port":
            direction, name, check, slack, far = fields[1:6]
            clock = fields[6] if len(fields) > 6 else "-"
            session["ports"].append((direction, name, check, slack, far, clock))
        elif fields[0] == "class":
            name, check, slack, start, end = fields[1:6]
            session["classes"][(name, check)] = (slack, start, end)
    return session


def group_of(port):
    words = re.sub(r"\[\d+\]$", "", port).split("_")
    return "_".join(words[:2] if len(words) >= 3 else words[:1]) + "_*"


def shift(check, launch, clock, model, netlist):
    """Move a model slack onto the netlist's budget reference.

    The budgets count from the arrival at a register clock pin near the
    layout's mean. In the harness that pin is the model's clock pin, while in
    the netlist it lies inside, behind the tree.
    """
    if clock not in model["reference"] or clock not in netlist["reference"]:
        return 0.0
    _, model_late, model_early = model["reference"][clock]
    _, netlist_late, netlist_early = netlist["reference"][clock]
    if check == "setup":
        offset = model_late - netlist_late
    else:
        offset = netlist_early - model_early
    return offset if launch else -offset


def paths(session):
    """{(kind, check, port): (slack, far end, clock)} of the boundary."""
    found = {}
    for direction, name, check, slack, far, clock in session["ports"]:
        if direction == "in" and far != "register":
            kind = "port"
        else:
            kind = direction
        key = (kind, check, name)
        value = None if slack == "-" else float(slack)
        if kind == "port":
            previous = found.get(key)
            if previous and previous[0] is not None and (value is None or previous[0] <= value):
                continue
        found[key] = (value, far, clock)
    return found


def number(value):
    return "-" if value is None else f"{value:+.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the sessions' reports, SIDE_CORNER.tsv")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--threshold", type=float, default=10.0, help="ps")
    parser.add_argument("--flat", action="store_true", help="also compare the path classes with the flat sessions")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = []
    failures = []
    rows = []
    class_rows = []
    for corner in args.corners:
        model = read_session(args.folder / f"model_{corner}.tsv")
        netlist = read_session(args.folder / f"netlist_{corner}.tsv")
        by_model = paths(model)
        by_netlist = paths(netlist)

        groups = {}
        for key in sorted(set(by_model) | set(by_netlist)):
            kind, check, port = key
            model_slack, far, clock = by_model.get(key, (None, "-", "-"))
            netlist_slack, netlist_far, netlist_clock = by_netlist.get(key, (None, "-", "-"))
            clock = netlist_clock if netlist_clock != "-" else clock
            if model_slack is not None and kind != "port":
                model_slack += shift(check, kind == "in", clock, model, netlist)
            if netlist_slack is not None and model_slack is None:
                failures.append(f"{args.level} {corner} {check} {port}: the netlist has a path, the model none")
            elif netlist_slack is not None and model_slack - netlist_slack > args.threshold:
                failures.append(f"{args.level} {corner} {check} {port}: the model is {model_slack - netlist_slack:.1f} ps"
                                " more optimistic than the netlist")
            entry = groups.setdefault((group_of(port), kind, check), {"model": None, "netlist": None, "ports": 0,
                                                                      "over": 0, "worst": "-", "largest": 0.0})
            entry["ports"] += 1
            if model_slack is not None and (entry["model"] is None or model_slack < entry["model"]):
                entry["model"] = model_slack
            if netlist_slack is not None and (entry["netlist"] is None or netlist_slack < entry["netlist"]):
                entry["netlist"] = netlist_slack
                entry["worst"] = port if kind != "port" else f"{port} to {netlist_far}"
            if model_slack is not None and netlist_slack is not None:
                gap = model_slack - netlist_slack
                if abs(gap) > args.threshold:
                    entry["over"] += 1
                if abs(gap) > abs(entry["largest"]):
                    entry["largest"] = gap
        for (group, kind, check), entry in sorted(groups.items()):
            if entry["model"] is None and entry["netlist"] is None:
                continue
            difference = None
            if entry["model"] is not None and entry["netlist"] is not None:
                difference = entry["model"] - entry["netlist"]
            direction = {"in": "in", "out": "out", "port": "in to out"}[kind]
            flag = "*" if difference is None or abs(difference) > args.threshold else ""
            rows.append((group, direction, check, corner, number(entry["model"]), number(entry["netlist"]),
                         number(difference) + flag, f"{entry['over']}/{entry['ports']}", entry["worst"]))

        for clock, (pin, late, early) in sorted(netlist["reference"].items()):
            model_pin, model_late, model_early = model["reference"].get(clock, ("-", 0.0, 0.0))
            lines.append(f"model-check: {args.level} {corner} {clock} budgets count from {pin} at {late:.1f} ps late,"
                         f" {early:.1f} ps early in the netlist, from {model_pin} at {model_late:.1f} and"
                         f" {model_early:.1f} ps in the harness")

        if args.flat:
            flat = read_session(args.folder / f"flat_{corner}.tsv")
            clocks = {name: clock for _, name, _, _, _, clock in netlist["ports"]}
            for name, label in CLASSES.items():
                for check in CHECKS:
                    views, view_start, view_end = netlist["classes"].get((name, check), ("-", "-", "-"))
                    flat_slack, start, end = flat["classes"].get((name, check), ("-", "-", "-"))
                    views = None if views == "-" else float(views)
                    flat_slack = None if flat_slack == "-" else float(flat_slack)
                    if views is not None and name in ("into_from_ports", "out_to_ports"):
                        port = view_start if name == "into_from_ports" else view_end
                        views += shift(check, name == "into_from_ports", clocks.get(port, "clk_core"), netlist, flat)
                    difference = None if views is None or flat_slack is None else views - flat_slack
                    flag = "*" if difference is None or abs(difference) > args.threshold else ""
                    class_rows.append((label, check, corner, number(views), number(flat_slack),
                                       number(difference) + flag, f"{start} to {end}"))

    lines += [""] + table(("group", "direction", "check", "corner", "model", "netlist", "difference",
                           "ports over", "worst netlist path"), rows)
    if class_rows:
        lines += [""] + table(("class", "check", "corner", "views", "flat", "difference", "worst flat path"),
                              class_rows)
    lines.append("")
    lines.append(f"model-check: slacks in ps, the model's moved onto the netlist's budget reference;"
                 f" * marks a difference over {args.threshold:g} ps or a path on one side only")
    for failure in failures[:20]:
        lines.append(f"model-check: {failure}")
    if len(failures) > 20:
        lines.append(f"model-check: and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} model-check: {args.level}, {len(failures)} ports whose model is more than"
                 f" {args.threshold:g} ps optimistic or has no path")
    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
