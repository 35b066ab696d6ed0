#!/usr/bin/env python3
"""Worst static IR drop of each rail at the engine and at the top, and the two added per rail."""

import argparse
import csv
import math
import os
import sys

# The sign-off ir check runs at the kit's typical corner (TT, 0.7 V), and its voltage files give
# node voltages only, so the supply is this constant.
SUPPLY_V = 0.7
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TOLERANCE_V = 1e-6


class Fault(Exception):
    pass


def worst_node(path, ground):
    """Lowest voltage of a supply rail or highest of a ground rail, with where it lies."""
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    worst = None
    rows = 0
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None:
            raise Fault(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Fault(f"{path} has no column {', '.join(missing)}")
        index = {name: header.index(name) for name in COLUMNS}
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise Fault(f"unparsed line {line} of {path}: {len(row)} fields, the header has {len(header)}")
            try:
                volts = float(row[index["Voltage"]])
                x = float(row[index["X location"]])
                y = float(row[index["Y location"]])
            except ValueError:
                raise Fault(f"unparsed line {line} of {path}: {','.join(row)}")
            if not (math.isfinite(volts) and math.isfinite(x) and math.isfinite(y)):
                raise Fault(f"unparsed line {line} of {path}: {','.join(row)}")
            if volts < -TOLERANCE_V or volts > SUPPLY_V + TOLERANCE_V:
                raise Fault(f"line {line} of {path}: {volts} V lies outside 0 to {SUPPLY_V} V")
            rows += 1
            drop = volts if ground else SUPPLY_V - volts
            if worst is None or drop > worst[0]:
                where = f"{row[index['Instance']]}/{row[index['Terminal']]} on {row[index['Layer']]} at ({x:.3f}, {y:.3f})"
                worst = (drop, volts, where)
    if rows == 0:
        raise Fault(f"{path} has no voltages")
    return worst + (rows,)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="the engine's ir folder")
    parser.add_argument("--top", required=True, help="the top's ir folder")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="supply rails")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground rails")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of both levels' drop on each rail")
    parser.add_argument("--summary", required=True, help="table to write")
    args = parser.parse_args()

    rails = [(rail, False) for rail in args.power] + [(rail, True) for rail in args.ground]
    lines = [f"Static IR drop per rail, {SUPPLY_V} V supply, limit {args.limit_pct:g}% of both levels together", "",
             f"{'level':8} {'rail':5} {'worst V':>9} {'drop mV':>8} {'drop %':>7} {'nodes':>8}  worst node"]
    figures = []
    faults = []
    try:
        for rail, ground in rails:
            total_mv = 0.0
            for level, folder in (("engine", args.engine), ("top", args.top)):
                drop, volts, where, rows = worst_node(os.path.join(folder, f"{rail}.voltage.csv"), ground)
                drop_mv = drop * 1e3
                total_mv += drop_mv
                percent = 100.0 * drop / SUPPLY_V
                lines.append(f"{level:8} {rail:5} {volts:9.6f} {drop_mv:8.3f} {percent:7.3f} {rows:8d}  {where}")
                figures += [(f"ir_{level}_{rail}_mv", f"{drop_mv:.3f}"), (f"ir_{level}_{rail}_pct", f"{percent:.3f}")]
            total_pct = 100.0 * total_mv / (SUPPLY_V * 1e3)
            lines.append(f"{'sum':8} {rail:5} {'':9} {total_mv:8.3f} {total_pct:7.3f}")
            figures += [(f"ir_sum_{rail}_mv", f"{total_mv:.3f}"), (f"ir_sum_{rail}_pct", f"{total_pct:.3f}")]
            if total_pct > args.limit_pct:
                faults.append(f"{rail} drops {total_pct:.3f}% over both levels, over the limit of {args.limit_pct:g}%")
    except Fault as fault:
        faults = [str(fault)]
        figures = []

    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults] or ["PASS: every rail within the limit"]
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for name, value in figures:
        print(f"FIGURE {name} {value}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
