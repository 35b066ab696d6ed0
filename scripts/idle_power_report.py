#!/usr/bin/env python3
"""Standard-cell power of the top at idle as a share of full load, from the parts that the
power analysis of each level wrote."""

import argparse
import math
import sys


def read_parts(path):
    """{name: {run or 'value': number}} and the parasitics named in the file"""
    parts = {}
    parasitics = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"idle_power_report: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "parasitics":
            parasitics = fields[1]
            continue
        try:
            if len(fields) == 2 and fields[0].startswith("count."):
                parts.setdefault(fields[0], {})["value"] = int(fields[1])
                continue
            if len(fields) == 3 and fields[1] in ("idle", "workload"):
                value = float(fields[2])
                if not math.isfinite(value) or value < 0:
                    raise ValueError
                parts.setdefault(fields[0], {})[fields[1]] = value
                continue
        except ValueError:
            pass
        sys.exit(f"idle_power_report: unreadable line {number} of {path}: {line}")
    if parasitics is None:
        sys.exit(f"idle_power_report: {path} does not name its parasitics")
    return parts, parasitics


def both_runs(parts, name, path, draws=True):
    runs = parts.get(name, {})
    if not {"idle", "workload"} <= runs.keys():
        sys.exit(f"idle_power_report: {path} has no idle and workload power of {name}")
    if draws and runs["workload"] <= 0:
        sys.exit(f"idle_power_report: {name} draws no power under load in {path}")
    return runs["idle"], runs["workload"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", required=True, help="parts file of the engine level")
    parser.add_argument("--top", required=True, help="parts file of the top level")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    engine_parts, engine_parasitics = read_parts(args.engines)
    top_parts, top_parasitics = read_parts(args.top)
    engines = sorted((name for name in engine_parts if name.startswith("engine.")), key=lambda name: int(name[7:]))
    instances = top_parts.get("count.engines", {}).get("value")
    srams = top_parts.get("count.srams", {}).get("value")
    if not engines or instances is None or srams is None:
        sys.exit("idle_power_report: no engines, or no count of the top's engine and SRAM instances")

    lines = [f"{'engine':<12} {'idle mW':>10} {'load mW':>10} {'ratio':>8}"]
    engine_idle = 0.0
    engine_load = 0.0
    for name in engines:
        idle, load = both_runs(engine_parts, name, args.engines)
        engine_idle += idle
        engine_load += load
        lines.append(f"{name[7:]:<12} {idle * 1e3:10.5f} {load * 1e3:10.5f} {100 * idle / load:7.2f}%")
    lines.append("")

    top_idle, top_load = both_runs(top_parts, "top_cells", args.top)
    sram_idle, sram_load = both_runs(top_parts, "srams", args.top)
    view_idle, view_load = both_runs(top_parts, "engine_views", args.top, draws=False)
    cell_idle = engine_idle + top_idle
    cell_load = engine_load + top_load
    whole_idle = cell_idle + sram_idle
    whole_load = cell_load + sram_load
    # The SRAMs stay out of the limit's ratio, because the limit is on standard-cell power and
    # the SRAMs' share of full load would hide the cells' idle power.
    ratio_pct = 100 * cell_idle / cell_load
    whole_pct = 100 * whole_idle / whole_load
    rows = [
        (f"engines ({len(engines)})", engine_idle, engine_load),
        ("top cells", top_idle, top_load),
        ("std cells", cell_idle, cell_load),
        (f"SRAMs ({srams})", sram_idle, sram_load),
        ("whole top", whole_idle, whole_load),
    ]
    lines.append(f"{'part':<12} {'idle mW':>10} {'load mW':>10} {'ratio':>8}")
    for name, idle, load in rows:
        lines.append(f"{name:<12} {idle * 1e3:10.5f} {load * 1e3:10.5f} {100 * idle / load:7.2f}%")
    lines.append(f"engine views at the top: {view_idle * 1e3:.5f} mW idle, {view_load * 1e3:.5f} mW under load, not counted")
    lines.append(f"parasitics: {engine_parasitics} (engines), {top_parasitics} (top)")
    lines.append("")

    figures = [
        ("idle_power_pct", f"{ratio_pct:.2f}"),
        ("idle_power_mw", f"{cell_idle * 1e3:.4f}"),
        ("load_power_mw", f"{cell_load * 1e3:.4f}"),
        ("idle_power_engines_mw", f"{engine_idle * 1e3:.4f}"),
        ("load_power_engines_mw", f"{engine_load * 1e3:.4f}"),
        ("idle_power_top_cells_mw", f"{top_idle * 1e3:.4f}"),
        ("load_power_top_cells_mw", f"{top_load * 1e3:.4f}"),
        ("idle_power_srams_mw", f"{sram_idle * 1e3:.4f}"),
        ("load_power_srams_mw", f"{sram_load * 1e3:.4f}"),
        ("idle_power_with_srams_pct", f"{whole_pct:.2f}"),
    ]
    lines += [f"FIGURE {name} {value}" for name, value in figures]
    lines.append(f"with SRAMs: {whole_pct:.2f}% of full load over the whole top, for information only")
    lines.append(f"idle power: {ratio_pct:.2f}% of full load in standard cells, at most {args.limit_pct:g}%")

    # Every verdict that keeps this from being the check's result
    if ratio_pct > args.limit_pct:
        lines.append("FAIL: idle power above the limit")
    if len(engines) != instances:
        lines.append(f"FAIL: {len(engines)} of the top's {instances} engines counted")
    if "none" in (engine_parasitics, top_parasitics):
        lines.append("FAIL: a level ran without parasitics, which is for development only")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
