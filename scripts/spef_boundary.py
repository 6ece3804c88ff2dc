#!/usr/bin/env python3
import argparse
import re
import sys


class SpefError(Exception):
    pass


def expand(word, names):
    match = re.match(r"(\*\d+)(.*)$", word)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return word


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    header = {}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
                header[key] = " ".join(words[1:])
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                net = {"conn": [], "caps": [], "res": []}
                nets[expand(words[1], names)] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and len(words) == 2:
                names[key] = words[1]
            elif net is None:
                continue
            elif section == "*CONN" and key in ("*P", "*I"):
                net["conn"].append((key, expand(words[1], names), words[2]))
            elif section == "*CAP" and len(words) in (3, 4):
                net["caps"].append(([expand(word, names) for word in words[1:-1]], float(words[-1])))
            elif section == "*RES" and len(words) == 4:
                net["res"].append((expand(words[1], names), expand(words[2], names), float(words[3])))
    for key in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            raise SpefError(f"{path} has no {key}")
    return header, nets


class Merge:
    def __init__(self, delimiter, divider):
        self.delimiter = delimiter
        self.divider = divider
        self.nodes = {}

    # a node of one segment: its own wire nodes and the joined pins get numbers of
    # the merged net, pins keep their names, nodes of other nets are None
    def node(self, copy, net, name):
        owner, _, suffix = name.rpartition(self.delimiter)
        if owner and plain(owner) == plain(net) and suffix.isdigit():
            key = (copy, plain(name))
        elif copy and not owner and plain(name) in self.ports:
            key = ("join", plain(copy), plain(name))
        elif not copy and owner and plain(owner) in self.copies:
            key = ("join", plain(owner), plain(suffix))
        elif owner:
            return (copy + self.divider if copy else "") + name if name in self.pins[copy] else None
        else:
            return name if not copy and name in self.pins[copy] else None
        if key not in self.nodes:
            self.nodes[key] = f"{self.name}{self.delimiter}{len(self.nodes) + 1}"
        return self.nodes[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--part", required=True, help="the partition's SPEF")
    parser.add_argument("--copy", action="append", required=True, help="instance path of a partition copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top_header, top_nets = read_spef(args.top)
        part_header, part_nets = read_spef(args.part)
    except (OSError, SpefError) as error:
        print(f"spef-boundary: {error}")
        return 1
    for key in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
        if top_header[key] != part_header[key]:
            print(f"spef-boundary: {key} is {top_header[key]} at the top and {part_header[key]} in the partition")
            return 1
    divider = top_header["*DIVIDER"]
    delimiter = top_header["*DELIMITER"]
    copies = {plain(copy): copy for copy in args.copy}

    # the partition's net at each of its ports
    port_nets = {}
    for name, net in part_nets.items():
        ports = [plain(pin) for kind, pin, _ in net["conn"] if kind == "*P"]
        if len(ports) > 1:
            print(f"spef-boundary: the partition's net {name} joins the ports {', '.join(ports)}")
            return 1
        if ports:
            port_nets[ports[0]] = name

    joined = 0
    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "boundary"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
                  '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if key in top_header:
                out.write(f"{key} {top_header[key]}\n")
        out.write("*L_UNIT 1 HENRY\n\n")

        for top_name, top_net in top_nets.items():
            meets = []
            for kind, pin, direction in top_net["conn"]:
                owner, _, port = pin.rpartition(delimiter)
                if kind == "*I" and plain(owner) in copies:
                    meets.append((plain(owner), plain(port), direction))
            if not meets:
                continue

            # the top's wire and the partition wire behind each pin that it meets
            segments = [("", top_name, top_net)]
            for copy, port, _ in meets:
                if port not in port_nets:
                    print(f"spef-boundary: {copy}{delimiter}{port} is no port of the partition's SPEF")
                    return 1
                segments.append((copies[copy], port_nets[port], part_nets[port_nets[port]]))

            # the merged net takes the top's name, since OpenSTA finds the pins of a net
            # below it in the hierarchy but not above
            merge = Merge(delimiter, divider)
            merge.name = top_name
            merge.copies = copies
            merge.ports = set(port_nets)
            merge.pins = {}
            connections = []
            for copy, name, net in segments:
                merge.pins.setdefault(copy, set())
                for kind, pin, direction in net["conn"]:
                    owner = plain(pin.rpartition(delimiter)[0])
                    if (copy and kind == "*P") or (not copy and kind == "*I" and owner in copies):
                        continue
                    merge.pins[copy].add(pin)
                    connections.append((kind, (copy + divider if copy else "") + pin, direction))

            caps = []
            resistors = []
            for copy, name, net in segments:
                for nodes, value in net["caps"]:
                    own = [merge.node(copy, name, node) for node in nodes]
                    own = [node for node in own if node]
                    if own:
                        caps.append((own[0], value))
                for first, second, value in net["res"]:
                    ends = (merge.node(copy, name, first), merge.node(copy, name, second))
                    if None in ends:
                        print(f"spef-boundary: a resistor of {name} ends outside its net ({first}, {second})")
                        return 1
                    resistors.append((*ends, value))

            out.write(f"*D_NET {merge.name} {sum(value for _, value in caps):.6g}\n*CONN\n")
            for kind, pin, direction in connections:
                out.write(f"{kind} {pin} {direction}\n")
            out.write("*CAP\n")
            for index, (where, value) in enumerate(caps, 1):
                out.write(f"{index} {where} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
            joined += 1

    print(f"spef-boundary: {joined} nets joined across {len(copies)} partition copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
