#!/usr/bin/env python3
"""Copy a netlist with one pin of some instances tied to a constant or to the instance's own
output, as a bad input for a check."""

import argparse
import fnmatch
import re
import sys

INSTANCE_START = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", help="instance name as in the netlist, without escape")
    parser.add_argument("--master", help="every instance of the cells that match this pattern")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=("0", "1"), help="tie the pin to this constant")
    parser.add_argument("--loop", metavar="OUTPUT", help="connect the pin to the net of this output pin")
    args = parser.parse_args()
    if (args.instance is None) == (args.master is None):
        sys.exit("rewire_pin: give exactly one of --instance and --master")
    if (args.value is None) == (args.loop is None):
        sys.exit("rewire_pin: give exactly one of --value and --loop")

    text = open(args.netlist).read()
    pin = re.compile(r"\." + re.escape(args.pin) + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    output = re.compile(r"\." + re.escape(args.loop or "") + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    pieces = []
    done = 0
    position = 0
    for start in INSTANCE_START.finditer(text):
        name = start.group(2).strip().lstrip("\\")
        if args.instance is not None and name != args.instance:
            continue
        if args.master is not None and not fnmatch.fnmatchcase(start.group(1), args.master):
            continue
        end = text.index(";", start.end())
        match = pin.search(text, start.end(), end)
        if not match:
            sys.exit(f"rewire_pin: {name} has no connection on {args.pin}")
        if args.loop:
            own = output.search(text, start.end(), end)
            if not own:
                sys.exit(f"rewire_pin: {name} has no connection on {args.loop}")
            new_net = own.group(1)
        else:
            new_net = f"1'b{args.value}"
        pieces.append(text[position:match.start()])
        pieces.append(f".{args.pin}({new_net})")
        position = match.end()
        done += 1
    if done == 0:
        sys.exit(f"rewire_pin: no instance matches in {args.netlist}")
    pieces.append(text[position:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    target = f"its own {args.loop}" if args.loop else f"1'b{args.value}"
    print(f"rewire_pin: {args.pin} of {done} instances now on {target}")


if __name__ == "__main__":
    main()
