#!/usr/bin/env python3
"""Pin activity of netlist instances for the timer's read_saif, from a net-level SAIF.

The simulator writes the toggles of every net of a netlist module, but the timer takes the
toggles of cell pins. Each cell pin gets the toggles of the net on it, and the module's ports
keep their own. Cell instances are written with their names unescaped, which is how the
timer's reader finds the cells of a flat netlist. A bus pin of a macro or block takes its bits'
names from the port's range in the files of --ports. Time at X (registers that no reset or load
reaches in the window) is split evenly between 0 and 1, because the timer leaves a pin with no
known time unannotated.
"""

import argparse
import re
import sys

INSTANCE_START = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NET = r"\\\S+\s|[^(){},\s]+"
CONCATENATION = r"\{\s*(?:" + NET + r")(?:\s*,\s*(?:" + NET + r"))*\s*\}"
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + CONCATENATION + "|" + NET + r")?\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
MODULE = re.compile(r"^\s*module\s+(\w+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def netlist_name(text):
    """Name as the netlist means it: an escaped identifier loses its backslash and space"""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def saif_name(text):
    """SAIF escapes every character that is not part of a plain identifier"""
    return re.sub(r"\\(.)", r"\1", text)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_ports(paths):
    """Bus ports of every module in the files, as {module: {port: (msb, lsb)}}"""
    ports = {}
    module = None
    for path in paths:
        for line in open(path):
            match = MODULE.match(line)
            if match:
                module = ports.setdefault(match.group(1), {})
                continue
            match = PORT.match(line)
            if match and module is not None and match.group(1) is not None:
                module[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    return ports


def bits(text):
    """The nets of a connection, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        return [netlist_name(net) for net in re.findall(NET, text[1:-1])]
    return [netlist_name(text)]


def pin_bits(cell, instance, pin, nets, ports):
    """{pin bit: net} of one connection"""
    if pin not in ports.get(cell, {}):
        if len(nets) != 1:
            sys.exit(f"saif_pins: {instance} ({cell}) connects {len(nets)} nets to {pin}, and no file of --ports gives its range")
        return {pin: nets[0]}
    msb, lsb = ports[cell][pin]
    if len(nets) != abs(msb - lsb) + 1:
        sys.exit(f"saif_pins: {instance} connects {len(nets)} nets to {pin}[{msb}:{lsb}]")
    step = -1 if msb >= lsb else 1
    return {f"{pin}[{msb + step * index}]": net for index, net in enumerate(nets)}


def read_cells(path, module, ports):
    """Cell instances of the module as {instance: {pin: net}}. A connection that can't be read
    ends the run, so that no pin goes missing unseen."""
    cells = {}
    inside = False
    current = None
    statement = ""
    for line in open(path):
        if not inside:
            if re.match(r"^\s*module\s+" + re.escape(module) + r"\b", line):
                inside = True
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        if current is None:
            match = INSTANCE_START.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            current = netlist_name(match.group(2))
            statement = line[match.end():]
        else:
            statement += line
        if statement.rstrip().endswith(";"):
            connections = {}
            for pin, net in CONNECTION.findall(statement):
                if net:
                    connections.update(pin_bits(cell, current, pin, bits(net), ports))
            rest = CONNECTION.sub("", statement)
            if not re.fullmatch(r"[\s,]*\)\s*;\s*", rest):
                sys.exit(f"saif_pins: unreadable connections of {current} in {path}: {rest.strip()[:200]}")
            cells[current] = connections
            current = None
    if not inside:
        sys.exit(f"saif_pins: no module {module} in {path}")
    return cells


def known_time(toggles, path):
    fields = dict(re.findall(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)", toggles))
    if not {"T0", "T1", "TX", "TC"} <= fields.keys():
        sys.exit(f"saif_pins: unreadable toggles in {path}: {toggles}")
    unknown = int(fields["TX"])
    low = int(fields["T0"]) + unknown // 2
    high = int(fields["T1"]) + unknown - unknown // 2
    return f"(T0 {low}) (T1 {high}) (TX 0) (TC {fields['TC']})"


def read_nets(path, scopes):
    """Toggles of the nets directly under each scope, and the file's header"""
    wanted = {tuple(scope.split("/")): scope for scope in scopes}
    path_now = []
    nets = {scope: {} for scope in scopes}
    header = {}
    in_net = False
    for line in open(path):
        text = line.strip()
        match = re.match(r"^\((DURATION|TIMESCALE)\s+(.*)\)$", text)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^\(INSTANCE\s+(\S+)", text)
        if match:
            path_now.append(saif_name(match.group(1)))
            in_net = False
            continue
        if text == "(NET":
            in_net = True
            continue
        if text == ")":
            if in_net:
                in_net = False
            elif path_now:
                path_now.pop()
            continue
        if in_net and tuple(path_now) in wanted:
            match = re.match(r"^\((\S+)\s+(.*)\)$", text)
            if not match:
                sys.exit(f"saif_pins: unreadable line in {path}: {text}")
            nets[wanted[tuple(path_now)]][saif_name(match.group(1))] = known_time(match.group(2), path)
    for scope, found in nets.items():
        if not found:
            sys.exit(f"saif_pins: no nets under {scope} in {path}")
    if not {"DURATION", "TIMESCALE"} <= header.keys():
        sys.exit(f"saif_pins: {path} has no DURATION or TIMESCALE")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--saif", required=True, help="net-level SAIF of the simulator")
    parser.add_argument("--ports", action="append", default=[], metavar="FILE",
                        help="Verilog of a block or macro that the module instantiates, for its bus ranges")
    parser.add_argument("outputs", nargs="+", metavar="SCOPE=FILE",
                        help="an instance in the SAIF, with / between levels, and the file for its pins")
    args = parser.parse_args()

    outputs = dict(output.rsplit("=", 1) for output in args.outputs)
    cells = read_cells(args.netlist, args.module, read_ports(args.ports))
    header, nets = read_nets(args.saif, list(outputs))
    for scope, path in outputs.items():
        write_pins(path, args.module, header, nets[scope], cells)


def write_pins(path, module, header, nets, cells):
    pins = 0
    missing = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        out.write(f"(INSTANCE {module}\n(NET\n")
        for name, toggles in nets.items():
            out.write(f"({escaped(name)} {toggles})\n")
        out.write(")\n")
        for instance, connections in cells.items():
            known = [(pin, nets[net]) for pin, net in connections.items() if net in nets]
            missing += len(connections) - len(known)
            if not known:
                continue
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, toggles in known:
                out.write(f"({escaped(pin)} {toggles})\n")
                pins += 1
            out.write(")\n)\n")
        out.write(")\n)\n")
    print(f"saif_pins: {path}: {pins} pins of {len(cells)} cells with toggles, {missing} pins on nets the SAIF lacks")


if __name__ == "__main__":
    main()
