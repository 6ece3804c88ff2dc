#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
INDEX = re.compile(r"\\?\[\d+\\?\]")

# cells that the layout flow adds, by instance name
ADDED = [
    (r"hold\d", "hold cells"),
    (r"(clkbuf|clkload|clkinv|partition_clock)", "clock tree"),
    (r"scan_en_tree", "scan_en tree"),
    (r"scan_(in|out)\d+_(buffer|gate)", "scan ports"),
    (r"wr_chain", "row-write chain"),
    (r"(input|output)\d+$", "port buffers"),
    (r"load_slew", "repair: slew and load"),
    (r"(wire|max_length)\d", "repair: long wires"),
    (r"(rebuffer|split|fanout)\d", "repair: timing buffers"),
    (r"(remap|clone|gate_clone)\d", "repair: restructured logic"),
]
ADDED = [(re.compile(pattern), kind) for pattern, kind in ADDED]


def plain(name):
    return INDEX.sub("", name).replace("\\", "")


def table(rows, header):
    text = [[f"{cell:,}" if isinstance(cell, int) else str(cell) for cell in row] for row in rows]
    numeric = [all(isinstance(row[column], int) or row[column] == "" for row in rows) for column in range(len(header))]
    widths = [max(len(row[column]) for row in text + [list(header)]) for column in range(len(header))]
    lines = ["  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in text:
        lines.append("  ".join(cell.rjust(width) if right else cell.ljust(width)
                               for cell, width, right in zip(row, widths, numeric)).rstrip())
    return "\n".join(lines)


# units: a netlist that keeps the hierarchy
def read_modules(path):
    text = open(path).read()
    modules = {}
    for name, body in re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        modules[name] = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    if not modules:
        raise ValueError(f"{path} holds no module")
    return modules


def count_cell(counts, master):
    counts["cells"] += 1
    counts["flops"] += bool(FLOP.match(master))
    counts["clock gates"] += bool(CLOCK_GATE.match(master))


def module_counts(modules, name, macros, cache):
    if name not in cache:
        counts = Counter()
        for master, _ in modules[name]:
            if master in modules:
                counts.update(module_counts(modules, master, macros, cache))
            elif master not in macros:
                count_cell(counts, master)
        cache[name] = counts
    return cache[name]


def units(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise ValueError(f"no module {args.top} in {args.netlist}")
    macros = set(args.macro)
    cache = {}
    rows = defaultdict(Counter)
    instances = Counter()

    # cells outside the units count under the module that holds them
    def walk(module, label):
        for master, instance in modules[module]:
            name = plain(instance.lstrip("\\"))
            inner = f"{label}.{name}" if label != "top level" else name
            if master in modules and name in args.expand:
                walk(master, inner)
                instances[inner] += 1
            elif master in modules:
                rows[inner].update(module_counts(modules, master, macros, cache))
                instances[inner] += 1
            elif master not in macros:
                count_cell(rows[label], master)

    walk(args.top, "top level")
    instances["top level"] = 1
    out = [(label, instances[label], counts["cells"], counts["flops"], counts["clock gates"])
           for label, counts in sorted(rows.items(), key=lambda item: -item[1]["cells"])]
    total = tuple(sum(row[column] for row in out) for column in (2, 3, 4))
    out.append(("total", "", *total))
    print(table(out, ("unit", "copies", "cells", "flops", "clock gates")))


# placed: stage DEFs in flow order, the last one counted
def read_lefs(paths):
    classes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return classes, outputs


def read_def(path, with_nets=False):
    components, nets = {}, {}
    announced = None
    section = None
    ended = set()
    pending = ""
    with open(path) as lines:
        for line in lines:
            if section is None:
                match = re.match(r"\s*(COMPONENTS|NETS)\s+(\d+)\s*;", line)
                if match and (match.group(1) == "COMPONENTS" or with_nets):
                    section = match.group(1)
                    if section == "COMPONENTS":
                        announced = int(match.group(2))
                continue
            if re.match(r"\s*END\s+" + section, line):
                ended.add(section)
                if section == "NETS" or not with_nets:
                    break
                section = None
                continue
            if section == "COMPONENTS":
                if line.lstrip().startswith("- "):
                    words = line.split()
                    if len(words) < 3:
                        raise ValueError(f"{path}: component line cut short: {line.strip()}")
                    components[words[1]] = words[2]
            else:
                pending += line
                if pending.rstrip().endswith(";"):
                    words = pending.split(None, 2)
                    pending = ""
                    if len(words) == 3 and words[0] == "-":
                        connections = words[2].split(" + ")[0].rstrip(" ;")
                        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    if announced is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if "COMPONENTS" not in ended or (section == "NETS" and "NETS" not in ended):
        raise ValueError(f"{path} ends inside its {section} section")
    if len(components) != announced:
        raise ValueError(f"{path} announces {announced} components and lists {len(components)}")
    return components, nets


def kind_of(name, master, classes, synthesized):
    cell_class = classes.get(master, "")
    if cell_class.startswith("BLOCK"):
        return "partitions"
    if "WELLTAP" in cell_class:
        return "endcaps" if name.startswith("PHY_EDGE") else "taps"
    if "SPACER" in cell_class or master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if "TIE" in cell_class:
        return "tie cells"
    if name in synthesized:
        return "synthesized logic"
    for pattern, kind in ADDED:
        if pattern.match(name):
            return kind
    return "other"


def placed(args):
    classes, _ = read_lefs(args.lef)
    stages = []
    for item in args.stage:
        label, _, path = item.partition("=")
        if not path:
            raise ValueError(f"--stage {item} is not LABEL=DEF")
        components, _ = read_def(path)
        stages.append((label, components))

    first = {}
    for label, components in stages:
        for name in components:
            first.setdefault(name, label)
    synthesized = stages[0][1]
    final_label, final = stages[-1]

    # cells added and taken away by each stage
    rows = []
    for (_, before), (label, after) in zip(stages, stages[1:]):
        added = sum(1 for name in after if name not in before)
        removed = sum(1 for name in before if name not in after)
        swapped = sum(1 for name, master in after.items() if name in before and before[name] != master)
        rows.append((label, added, removed, swapped, len(after)))
    print(table(rows, ("stage", "added", "removed", "master changed", "instances")))
    print()

    # the last stage by kind and by the stage that made each cell
    counted = Counter()
    kinds = Counter()
    for name, master in final.items():
        kind = kind_of(name, master, classes, synthesized)
        counted[(kind, first[name])] += 1
        kinds[kind] += 1
    order = {label: index for index, (label, _) in enumerate(stages)}
    excluded = ("partitions", "taps", "endcaps", "fillers")
    rows = sorted(((kind, stage, count) for (kind, stage), count in counted.items()),
                  key=lambda row: (row[0] in excluded, order[row[1]], row[0]))
    print(table(rows, ("kind", "made by", "cells")))
    standard = sum(count for kind, count in kinds.items() if kind not in excluded)
    print()
    print(f"{final_label}: {len(final):,} instances, {standard:,} standard cells without "
          f"partitions, taps, endcaps and fillers")
    flops = sum(1 for master in final.values() if FLOP.match(master))
    scan = sum(1 for name, master in final.items() if SCAN_FLOP.match(master) and name in synthesized
               and not SCAN_FLOP.match(synthesized[name]))
    print(f"flops {flops:,}, of them {scan:,} synthesized as plain flops and placed as scan flops")
    if kinds["other"]:
        examples = [name for name, master in final.items() if kind_of(name, master, classes, synthesized) == "other"]
        print(f"unclassified: {kinds['other']:,}, such as {', '.join(examples[:5])}")


# connections of one DEF, for the hold and buffer questions
class Layout:
    def __init__(self, path, lefs):
        self.classes, outputs = read_lefs(lefs)
        self.components, nets = read_def(path, with_nets=True)
        if not nets:
            raise ValueError(f"{path} has no NETS section")
        self.driver, self.loads, self.input_net, self.output_net = {}, defaultdict(list), {}, {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN" and pin in outputs.get(self.components.get(instance), ()):
                    self.driver[net] = (instance, pin)
                    self.output_net[instance] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.input_net[(instance, pin)] = net

    def is_block(self, instance):
        return self.classes.get(self.components[instance], "").startswith("BLOCK")

    # back through buffers and inverters, to what drives the net
    def origin(self, instance):
        net = self.input_net.get((instance, "A"))
        while net in self.driver:
            instance, pin = self.driver[net]
            if self.is_block(instance):
                return ("partition output", plain(pin))
            master = self.components[instance]
            if BUFFER.match(master) and not instance.startswith("u_"):
                net = self.input_net.get((instance, "A"))
                continue
            unit = instance.split(".")[0] if instance.startswith("u_") else ""
            return ("register" if FLOP.match(master) else "logic", unit)
        ports = [pin for instance, pin in self.loads.get(net, ()) if instance == "PIN"]
        return ("input port", plain(ports[0])) if ports else ("undriven", "")

    # forward through hold cells and port buffers, to what the cell delays
    def endpoints(self, instance, found=None):
        found = set() if found is None else found
        for load, pin in self.loads.get(self.output_net.get(instance), ()):
            if load == "PIN":
                found.add(("output port", plain(pin)))
            elif load.startswith("hold") or re.match(r"(input|output)\d+$", load):
                self.endpoints(load, found)
            elif self.is_block(load):
                found.add(("partition input", plain(pin)))
            elif FLOP.match(self.components[load]):
                found.add(("scan input" if pin == "SI" else "register", ""))
            else:
                found.add(("logic", ""))
        return found


def stage_of(instance, stages):
    for label, components in stages:
        if instance in components:
            return label
    return "last"


def earlier_stages(items):
    stages = []
    for item in items:
        label, _, path = item.partition("=")
        if not path:
            raise ValueError(f"--earlier {item} is not LABEL=DEF")
        stages.append((label, read_def(path)[0]))
    return stages


def hold(args):
    layout = Layout(args.layout, args.lef)
    stages = earlier_stages(args.earlier)
    groups = defaultdict(Counter)
    pins = Counter()
    for instance in layout.components:
        if not instance.startswith("hold"):
            continue
        ends = layout.endpoints(instance)
        kinds = {kind for kind, _ in ends}
        source, source_pin = layout.origin(instance)
        if kinds == {"scan input"}:
            group = "scan shift paths only"
        elif source == "input port":
            group = "from input ports"
            pins[source_pin] += 1
        elif source == "partition output":
            group = "from partition outputs"
            pins["partition " + source_pin] += 1
        elif "output port" in kinds:
            group = "to output ports"
            pins[min(pin for kind, pin in ends if kind == "output port")] += 1
        elif "partition input" in kinds:
            group = "to partition inputs"
        elif "scan input" in kinds:
            group = "scan and functional paths"
        else:
            group = "register to register"
        groups[group][stage_of(instance, stages)] += 1
    labels = [label for label, _ in stages] + ["last"]
    rows = [(group, *[counts[label] for label in labels], sum(counts.values()))
            for group, counts in sorted(groups.items(), key=lambda item: -sum(item[1].values()))]
    rows.append(("total", *[sum(counts[label] for counts in groups.values()) for label in labels],
                 sum(sum(counts.values()) for counts in groups.values())))
    print(table(rows, ("hold cells", *labels, "all")))
    print()
    print(table(pins.most_common(args.top), ("port or partition pin", "cells")))


def buffers(args):
    layout = Layout(args.layout, args.lef)
    pattern = re.compile(args.names)
    sources = Counter()
    for instance, master in layout.components.items():
        if pattern.match(instance) and BUFFER.match(master):
            kind, name = layout.origin(instance)
            sources[f"{kind} {name}".strip()] += 1
    print(table(sources.most_common(args.top), (f"source of {args.names}", "cells")))
    print()
    print(f"{sum(sources.values()):,} buffers and inverters")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("units", help="cells and flops by unit of a netlist that keeps the hierarchy")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--expand", action="append", default=[], help="instance counted by its own instances")
    command.add_argument("--macro", action="append", default=["tlsu_part"], help="master left out of the counts")
    command.set_defaults(run=units)
    command = commands.add_parser("placed", help="cells of a layout by kind and by the stage that made them")
    command.add_argument("--stage", action="append", required=True, help="LABEL=DEF, in flow order, netlist first")
    command.add_argument("--lef", action="append", required=True)
    command.set_defaults(run=placed)
    command = commands.add_parser("hold", help="hold cells of a layout by the paths that they delay")
    command.add_argument("layout")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--earlier", action="append", default=[], help="LABEL=DEF, cells that it holds count there")
    command.add_argument("--top", type=int, default=12)
    command.set_defaults(run=hold)
    command = commands.add_parser("buffers", help="buffers of a layout by what drives their nets")
    command.add_argument("layout")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--names", required=True, help="pattern of the buffers' instance names")
    command.add_argument("--top", type=int, default=12)
    command.set_defaults(run=buffers)
    args = parser.parse_args()
    try:
        args.run(args)
    except (OSError, ValueError) as error:
        print(f"FAIL cell-counts: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
