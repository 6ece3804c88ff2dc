#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^(N?AND|N?OR)\d")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


# netlist reading
def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    tokens = []
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens.extend(TOKEN.findall(text))

    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is not None and token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if bus:
                        module.ranges[tokens[position]] = bus
                    if token != "wire":
                        module.directions[tokens[position]] = token
                position += 1
            position += 1
        elif module is not None and token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            for index, (target, source) in enumerate(zip(left, right)):
                name = f"assign:{target}:{index}"
                module.instances[name] = ("assign", {"A": [source], "Y": [target]})
                if source:
                    module.loads[source].append((name, "A", 0))
            position += 1
        elif module is not None and re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) \
                and tokens[position + 2] == "(":
            master, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = parse_expression(tokens, position, module)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances[name] = (master, pins)
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net:
                        module.loads[net].append((name, pin, index))
            while tokens[position] != ";":
                position += 1
            position += 1
        else:
            position += 1
    return modules


# chain tracing
class Tracer:
    def __init__(self, modules, top):
        if top not in modules:
            raise ChainError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = top
        self.enable = self.enable_nets()

    def module_at(self, scope):
        module = self.modules[self.top]
        for name in scope:
            module = self.modules[module.instances[name][0]]
        return module

    # scan_en and its buffer tree, with the polarity of each net, in every scope
    def enable_nets(self):
        found = {}
        queue = deque([((), "scan_en", 0)])
        while queue:
            scope, net, parity = queue.popleft()
            if (scope, net) in found:
                continue
            found[(scope, net)] = parity
            for step in self.transparent(scope, net, parity, {}):
                queue.append(step)
        return found

    # nets reached through buffers, inverters, gates held open by scan_en and ports
    def transparent(self, scope, net, parity, enable):
        module = self.module_at(scope)
        steps = []
        for name, pin, index in module.loads.get(net, []):
            master, pins = module.instances[name]
            output = (pins.get("Y") or [None])[0]
            if master == "assign" or BUFFER.match(master):
                if output:
                    steps.append((scope, output, parity))
            elif INVERTER.match(master):
                if output:
                    steps.append((scope, output, parity ^ 1))
            elif GATE.match(master) and enable and output:
                # an AND passes the chain where scan_en holds its other inputs at 1, an OR at 0
                needed = 1 if master.lstrip("N").startswith("OR") else 0
                others = [bits[0] for other, bits in pins.items() if other not in (pin, "Y") and bits]
                if others and all(enable.get((scope, other)) == needed for other in others):
                    steps.append((scope, output, parity ^ master.startswith("N")))
            elif master in self.modules:
                child = self.modules[master]
                if child.directions.get(pin) == "input":
                    steps.append((scope + (name,), child.bits(pin)[index], parity))
        port = net.partition("[")[0]
        if scope and module.directions.get(port) == "output":
            parent = self.module_at(scope[:-1])
            _, pins = parent.instances[scope[-1]]
            position = module.bits(port).index(net)
            outer = pins.get(port, [])
            if position < len(outer) and outer[position]:
                steps.append((scope[:-1], outer[position], parity))
        return steps

    # the next register on the chain and the polarity on the way to it
    def next_stage(self, scope, net):
        found = []
        seen = set()
        queue = deque([(scope, net, 0)])
        while queue:
            scope, net, parity = queue.popleft()
            if (scope, net) in seen:
                continue
            seen.add((scope, net))
            if len(seen) > 100000:
                raise ChainError(f"the search from {net} does not end")
            if not scope and net.startswith("scan_out["):
                found.append(("port", scope, net, parity))
            module = self.module_at(scope)
            for name, pin, _ in module.loads.get(net, []):
                master, _ = module.instances[name]
                if (SCAN_FLOP.match(master) and pin == "SI") or (PLAIN_FLOP.match(master) and pin == "D"):
                    found.append(("flop", scope, name, parity))
            queue.extend(self.transparent(scope, net, parity, self.enable))
        return found

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        scope, net = (), start
        scan_flops = 0
        plain_flops = 0
        parity = 0
        segments = defaultdict(int)
        visited = set()
        while True:
            stages = self.next_stage(scope, net)
            if not stages:
                where = "/".join(scope + (net,))
                raise ChainError(f"chain {chain} ends at {where} after {scan_flops + plain_flops} flops")
            if len(stages) > 1:
                names = ", ".join("/".join(stage[1] + (stage[2],)) for stage in stages[:4])
                raise ChainError(f"chain {chain} forks after {scan_flops + plain_flops} flops into {names}")
            kind, scope, name, steps = stages[0]
            parity ^= steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} arrives at {name}")
                return scan_flops + plain_flops, scan_flops, plain_flops, parity, segments
            if (scope, name) in visited:
                raise ChainError(f"chain {chain} passes {name} twice")
            visited.add((scope, name))
            master, pins = self.module_at(scope).instances[name]
            output = "QN" if "QN" in pins else "Q"
            parity ^= output == "QN"
            if SCAN_FLOP.match(master):
                scan_flops += 1
                segments[scope] += 1
            else:
                plain_flops += 1
            if not pins.get(output) or not pins[output][0]:
                raise ChainError(f"chain {chain} ends at {name}, whose {output} is open")
            net = pins[output][0]


def stitched_lengths(path):
    lengths = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ChainError(f"{path} names no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the level's final netlist, then the partition's for the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG",
                        help="the stitch log of a module, whose chain lengths the netlist must match")
    parser.add_argument("--simulate", nargs="+", help="netlists to simulate in place of the traced ones")
    parser.add_argument("--command", help="simulator command that runs the file list OUT/files.f")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # chains from the netlist
    try:
        modules = read_netlists(args.netlists)
        tracer = Tracer(modules, args.top)
        top = modules[args.top]
        count = len(top.bits("scan_in"))
        if count != len(top.bits("scan_out")):
            raise ChainError("scan_in and scan_out differ in width")
        chains = [tracer.trace(chain) for chain in range(count)]
    except (OSError, ChainError) as error:
        print(f"FAIL scan-shift: {error}")
        return 1

    print("chain  flops  scan  plain  inverts")
    for chain, (length, scan_flops, plain_flops, parity, _) in enumerate(chains):
        print(f"{chain:5d}  {length:5d}  {scan_flops:4d}  {plain_flops:5d}  {'yes' if parity else 'no'}")

    # lengths against the layout's stitch logs
    for entry in args.stitch_log:
        module, _, path = entry.partition("=")
        try:
            expected = stitched_lengths(path)
            own = Tracer(modules, module)
            for chain, flops in sorted(expected.items()):
                found = own.trace(chain)[4][()]
                if found != flops:
                    raise ChainError(f"chain {chain} of {module} holds {found} scan flops, the stitch log {flops}")
        except (OSError, ChainError) as error:
            print(f"FAIL scan-shift: {error}")
            return 1
        print(f"scan-shift: the {len(expected)} chains of {module} match the stitch log {path}")

    # shift simulation on the kit's cell models, with every cell taken as RVT, the only
    # flavor that the kit has models for, and each flop behind its delay wrapper
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int ChainCount = {count};\n")
        handle.write("localparam int ChainLength [ChainCount] = '{"
                     + ", ".join(str(chain[0]) for chain in chains) + "};\n")
        handle.write("localparam bit ChainInverts [ChainCount] = '{"
                     + ", ".join(f"1'b{chain[3]}" for chain in chains) + "};\n")
    copies = []
    for index, path in enumerate(args.simulate or args.netlists):
        copy = os.path.join(args.out, f"netlist{index}.v")
        with open(path, errors="replace") as source, open(copy, "w") as target:
            text = re.sub(r"\b(SDFHx[1-4]|DFFHQNx[1-3])_ASAP7_75t_(R|L|SL)\b", r"\1_delayed", source.read())
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        copies.append(copy)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        if args.top == "tlsu":
            handle.write("+define+SCAN_TOP\n")
        for path in ["tb/scan/scan_shift_tb.sv", "sim/fakeregfile_128x64.sv", "sim/asap7_flop_delay.v"]:
            handle.write(os.path.join(ROOT, path) + "\n")
        for copy in copies:
            handle.write(os.path.abspath(copy) + "\n")
        for model in KIT_MODELS:
            handle.write(f"-v {os.path.join(kit, model)}\n")

    # the simulator command given runs the file list; else Verilator builds it
    if args.command:
        result = subprocess.run(args.command, shell=True, capture_output=True, text=True)
    else:
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
                 "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb", "-f", files,
                 "-Mdir", os.path.join(args.out, "obj"), "-o", "scan_shift"]
        with open(os.path.join(args.out, "build.log"), "w") as log:
            if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print(f"FAIL scan-shift: the bench did not build, see {args.out}/build.log")
                return 1
        run = [os.path.join(args.out, "obj", "scan_shift"), "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}"]
        result = subprocess.run(run, capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("SCAN ", "chain "))]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
        print(f"FAIL scan-shift: {args.top}, see {args.out}/run.log")
        return 1
    print(f"PASS scan-shift: {args.top}, {count} chains of {min(c[0] for c in chains)} to "
          f"{max(c[0] for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
