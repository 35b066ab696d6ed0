#!/usr/bin/env python3
"""Bad netlists for the scan shift check: a copy with the scan inputs of two flops swapped,
or with the buffer in front of an output port made an inverter."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def instances(lines):
    """Each instance as (master, name, first line, last line)"""
    found = []
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if current is None and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current = (match.group(1), match.group(2), number)
        if current is not None and line.rstrip().endswith(");"):
            found.append(current + (number,))
            current = None
    return found


def swap_scan_inputs(lines, first_index, second_index):
    flops = []
    for master, name, first, last in instances(lines):
        if not master.startswith("SDF"):
            continue
        for number in range(first, last + 1):
            scan_input = SCAN_INPUT.search(lines[number])
            if scan_input:
                flops.append((name, number, scan_input.span(1), scan_input.group(1)))
    if len(flops) <= max(first_index, second_index):
        sys.exit(f"break_scan_chain: {len(flops)} scan flops with SI, too few to swap")

    first = flops[first_index]
    second = flops[second_index]
    if first[3] == second[3]:
        sys.exit(f"break_scan_chain: {first[0]} and {second[0]} share the SI net {first[3]}")
    if first[1] == second[1]:
        sys.exit(f"break_scan_chain: the SI pins of {first[0]} and {second[0]} are on one line")
    for (name, number, (start, end), net), new_net in ((first, second[3]), (second, first[3])):
        lines[number] = lines[number][:start] + new_net + lines[number][end:]
    return f"swapped SI of {first[0]} ({first[3]}) and {second[0]} ({second[3]}), of {len(flops)} scan flops"


def invert_port_buffer(lines, port):
    driver = re.compile(r"\.Y\(\s*" + re.escape(port) + r"\s*\)")
    for master, name, first, last in instances(lines):
        if not any(driver.search(lines[number]) for number in range(first, last + 1)):
            continue
        inverter = re.sub(r"^BUF", "INV", master)
        if inverter == master:
            sys.exit(f"break_scan_chain: {port} is driven by {master} {name}, not by a buffer")
        lines[first] = lines[first].replace(master, inverter, 1)
        return f"{name} in front of {port} is now {inverter}"
    sys.exit(f"break_scan_chain: no buffer drives {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap", type=int, nargs=2, metavar="INDEX",
                        help="swap the SI nets of these two scan flops, counted in netlist order")
    parser.add_argument("--invert", metavar="PORT", help="make the buffer that drives PORT an inverter")
    args = parser.parse_args()
    if (args.swap is None) == (args.invert is None):
        sys.exit("break_scan_chain: give exactly one of --swap and --invert")

    lines = open(args.netlist).read().split("\n")
    if args.swap:
        message = swap_scan_inputs(lines, *args.swap)
    else:
        message = invert_port_buffer(lines, args.invert)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(message)


if __name__ == "__main__":
    main()
