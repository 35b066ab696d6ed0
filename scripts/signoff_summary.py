#!/usr/bin/env python3
"""Summary of a release run, from its parts' results, the whole runs' reports and the own checks' outputs"""

import argparse
import json
import re
import sys
from pathlib import Path

OWN_CHECKS = ["reset-x", "slvt", "floorplan-check", "scan-shift", "idle-power", "flat-timing", "ir-sum"]
FLAT_SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
LEVELS = ["ldpc_engine", "ldpc_top"]

# Outputs older than the run's start are from an earlier run and count as missing.
started = 0


def fresh(path):
    return path.is_file() and path.stat().st_mtime >= started


def minutes(seconds):
    hours, rest = divmod(round(seconds / 60), 60)
    return f"{hours} h {rest:02d} min" if hours else f"{rest} min"


class Summary:
    def __init__(self):
        self.lines = []
        self.missing = []

    def add(self, text=""):
        self.lines.append(text)

    def figure(self, label, value):
        """value is a string, or None when the source lacks it."""
        if value is None:
            self.missing.append(label)
            value = "missing"
        self.add(f"  {label:<44} {value}")


def read_results(parts):
    results = {}
    starts = {}
    for path in parts.glob("*.result"):
        words = path.read_text().split()
        if len(words) != 3 or words[0] not in ("pass", "fail", "skipped"):
            results[path.stem], starts[path.stem] = ("unreadable", 0), 0
        else:
            results[path.stem], starts[path.stem] = (words[0], int(words[2]) - int(words[1])), int(words[1])
    return {name: results[name] for name in sorted(results, key=lambda name: (starts[name], name))}


def verdict_line(log):
    if not log.is_file():
        return None
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
    return lines[-1] if lines else None


def load_report(run):
    if not fresh(run / "report.json"):
        return None
    try:
        return json.loads((run / "report.json").read_text())
    except (OSError, ValueError):
        return None


def report_figure(report, name, form="{:.3f}"):
    if report is None or name not in report.get("figures", {}):
        return None
    value = report["figures"][name]
    value = value["value"] if isinstance(value, dict) else value
    if not isinstance(value, (int, float)):
        return None
    return form.format(value)


def check_status(report, name):
    if report is None or name not in report.get("checks", {}):
        return None
    return report["checks"][name].get("status")


def item_percent(report, check, item):
    if report is None:
        return None
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            match = re.match(r"([0-9.]+) %", entry.get("text", ""))
            return f"{float(match.group(1)):.3f}%" if match else None
    return None


def top_layer(report):
    """The highest metal with signal wire, from the routing check's wire lengths."""
    if report is None:
        return None
    layers = [int(name[len("wire_length_M"):-len("_um")]) for name, value in report.get("figures", {}).items()
              if re.fullmatch(r"wire_length_M[0-9]+_um", name)
              and (value["value"] if isinstance(value, dict) else value) > 0]
    return f"M{max(layers)}" if layers else None


def group_slack(report_file, group):
    """Slack of the first path of a path group in a report_checks report, which lists the worst first."""
    if not fresh(report_file):
        return None
    in_group = False
    for line in report_file.read_text(errors="replace").splitlines():
        if line.startswith("Path Group:"):
            in_group = line.split(":", 1)[1].strip() == group
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if in_group and match:
            return f"{float(match.group(1)):+.3f} ns"
    return None


def flat_figures(folders):
    figures = {}
    for folder in folders:
        for session in FLAT_SESSIONS:
            path = folder / session / "figures.txt"
            if fresh(path):
                for line in path.read_text().splitlines():
                    words = line.split()
                    if len(words) == 3 and words[0] == "FIGURE":
                        figures[words[1]] = words[2]
    return figures


def file_match(path, pattern, group=1):
    if not fresh(path):
        return None
    match = re.search(pattern, path.read_text(errors="replace"), re.MULTILINE)
    return match.group(group) if match else None


def all_matches(path, pattern):
    return re.findall(pattern, path.read_text(errors="replace"), re.MULTILINE) if fresh(path) else []


def signed(value):
    return None if value is None else f"{float(value):+.3f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parts", type=Path, required=True, help="folder of the parts' logs and results")
    parser.add_argument("--runs", type=Path, nargs=2, required=True, help="whole-run folders, engine then top")
    parser.add_argument("--flat", type=Path, nargs="+", required=True, help="flat timing folders")
    parser.add_argument("--own-checks", type=Path, required=True, help="output folder of the own checks")
    parser.add_argument("--ir-sum", type=Path, required=True, help="output folder of ir-sum")
    parser.add_argument("--summary", type=Path, required=True, help="file to write")
    args = parser.parse_args()

    out = Summary()
    results = read_results(args.parts)
    failed = [name for name, (status, _) in results.items() if status != "pass"]

    # Commit and time
    commit = (args.parts / "commit.txt").read_text().splitlines() if (args.parts / "commit.txt").is_file() else []
    end_commit = (args.parts / "commit_at_end.txt").read_text().strip() if (args.parts / "commit_at_end.txt").is_file() else None
    if commit:
        state = "clean tree" if len(commit) == 1 else f"tree not clean, {len(commit) - 1} changed or untracked files"
        out.add(f"Release run of commit {commit[0][:12]} ({state})")
        bars_file = args.parts / "bars.txt"
        bars = bars_file.read_text().strip() if bars_file.is_file() else ""
        out.add("Whole runs with the release bars (--release)" if bars == "--release"
                else f"Whole runs with the bars {bars}" if bars else "Whole runs with the sign-off bars")
        if end_commit and end_commit != commit[0]:
            out.add(f"The branch moved to {end_commit[:12]} during the run; the parts read the files of the working tree.")
    else:
        out.add("Release run of an unknown commit (commit.txt missing)")
        out.missing.append("commit")
    global started
    try:
        started = int((args.parts / "started").read_text())
        total = int((args.parts / "ended").read_text()) - started
        out.add(f"Total time {minutes(total)}" + (", over the plan's 6 hours" if total > 6 * 3600 else ""))
    except (OSError, ValueError):
        out.add("Total time missing")
        out.missing.append("total time")

    # Parts
    out.add()
    out.add("Parts")
    for name, (status, seconds) in results.items():
        out.add(f"  {name:<24} {status:<8} {minutes(seconds)}")

    # Verdicts
    out.add()
    out.add("Verdicts")
    for level, part in zip(LEVELS, ["engine-run", "top-run"]):
        line = verdict_line(args.parts / f"{part}.log")
        out.figure(level, line)
        if line is not None and not line.startswith("SIGNOFF PASS"):
            failed.append(f"{level} verdict")

    # Own checks: a check passes when it and its bad inputs passed
    out.add()
    out.add("Own checks")
    for check in OWN_CHECKS:
        parts = [check, f"{check}-fails"] if check != "flat-timing" else \
            ["flat-timing-func", "flat-timing-shift", "flat-timing-fails"]
        states = [results.get(part, ("not run", 0))[0] for part in parts]
        verdict = "pass" if all(state == "pass" for state in states) else \
            "FAIL (" + ", ".join(f"{part} {state}" for part, state in zip(parts, states) if state != "pass") + ")"
        out.add(f"  {check:<24} {verdict}")
        failed.extend(part for part, state in zip(parts, states) if state == "not run")

    # Figures of the table of targets
    engine, top = (load_report(run) for run in args.runs)
    flat = flat_figures(args.flat)
    own = args.own_checks
    out.add()
    out.add("Figures")
    for level, report in zip(LEVELS, [engine, top]):
        out.figure(f"core clock setup, {level}", signed(report_figure(report, "setup_slack_ns")))
        out.figure(f"core clock hold, {level}", signed(report_figure(report, "hold_slack_ns")))
    out.figure("axi_clk setup at SS, ldpc_top", group_slack(args.runs[1] / "timing/func/SS/setup.rpt", "axi_clk"))
    out.figure("axi_clk hold at FF, ldpc_top", group_slack(args.runs[1] / "timing/func/FF/hold.rpt", "axi_clk"))
    for session in FLAT_SESSIONS:
        names = [f"setup_{session}_ns", f"hold_{session}_ns", f"crossing_setup_{session}_ns", f"crossing_hold_{session}_ns"]
        values = [flat.get(f"flat_{name}") for name in names]
        values = [None if value is None else f"{float(value):+.3f}" for value in values]
        out.figure(f"flat {session.replace('_', ' at ')}", None if None in values else
                   "setup {}, hold {}, through the engines' pins {} and {} ns".format(*values))
    for level, report in zip(LEVELS, [engine, top]):
        cycles = report_figure(report, "bench_frame_cycles", "{:.0f}")
        out.figure(f"cycles per frame, {level}", cycles and f"{cycles} (at most 288)")
        bench = check_status(report, "bench")
        out.figure(f"results against the model, {level}", bench and f"bench {bench}")
        lines = report_figure(report, "lines_percent", "{:.1f}")
        branches = report_figure(report, "branches_percent", "{:.1f}")
        out.figure(f"coverage, {level}", None if None in (lines, branches) else f"lines {lines}%, branches {branches}%")
    cells = report_figure(engine, "synth_cells", "{:,.0f}")
    flops = report_figure(engine, "registers", "{:,.0f}")
    out.figure("engine size", None if None in (cells, flops) else f"{cells} cells, {flops} flops synthesized")
    cells = report_figure(top, "synth_cells", "{:,.0f}")
    placed = report_figure(top, "placed_cells", "{:,.0f}")
    out.figure("top's own size", None if None in (cells, placed) else f"{cells} synthesized, {placed} placed and routed")
    shares = all_matches(args.parts / "slvt.log", r"^SLVT cells: ([0-9]+ of [0-9]+ \([0-9.]+%)")
    for level, index in zip(LEVELS, [0, 1]):
        out.figure(f"SLVT share, {level}", f"{shares[index]})" if len(shares) == 2 else None)
    utilisation = report_figure(engine, "utilisation_pct", "{:.1f}")
    out.figure("engine utilization", utilisation and f"{utilisation}% routed")
    channels = [float(value) for value in all_matches(args.parts / "floorplan-check.log", r"^PASS: channel ([0-9.]+) um between")]
    out.figure("channels between engines", f"{max(channels):.3f} um at most" if channels else None)
    width = report_figure(top, "die_width_um", "{:.2f}")
    height = report_figure(top, "die_height_um", "{:.2f}")
    out.figure("outline", None if None in (width, height) else
               f"{width} x {height} um ({float(width) / float(height):.2f}:1)")
    for level, report in zip(LEVELS, [engine, top]):
        layer = top_layer(report)
        violations = report_figure(report, "router_violations", "{:.0f}")
        out.figure(f"routing layers, {level}", None if None in (layer, violations) else
                   f"to {layer}, {violations} router violations")
    for level, report in zip(LEVELS, [engine, top]):
        vdd, vss = item_percent(report, "ir", "drop/VDD"), item_percent(report, "ir", "drop/VSS")
        out.figure(f"static IR drop, {level}", None if None in (vdd, vss) else f"VDD {vdd}, VSS {vss}")
    sums = dict(all_matches(args.ir_sum / "summary.txt", r"^sum +(VDD|VSS) +[0-9.]+ +([0-9.]+)"))
    out.figure("static IR drop, both levels", f"VDD {sums['VDD']}%, VSS {sums['VSS']}%" if len(sums) == 2 else None)
    report = own / "idle_power/report.txt"
    share = file_match(report, r"^FIGURE idle_power_pct ([0-9.]+)$")
    idle = file_match(report, r"^FIGURE idle_power_mw ([0-9.]+)$")
    load = file_match(report, r"^FIGURE load_power_mw ([0-9.]+)$")
    out.figure("idle power", None if None in (share, idle, load) else
               f"{share}% ({float(idle):.1f} mW idle, {float(load):.1f} mW full load)")
    for level, name in zip(LEVELS, ["engine", "top"]):
        out.figure(f"scan, {level}", file_match(own / f"scan_shift/{name}.log",
                                                r"^scan shift: ([0-9]+ chains, [0-9]+ flops in the chains, [0-9]+ in the netlist)"))
    out.figure("reset from X", results.get("reset-x", ("not run", 0))[0])
    for level, report in zip(LEVELS, [engine, top]):
        states = [check_status(report, name) for name in ("sdc", "constrained", "clocks")]
        out.figure(f"uncertainty and port budgets, {level}", None if None in states else
                   "sdc {}, constrained {}, clocks {}".format(*states))
    out.add("  Placed timing is read from the layout records, not from these runs.")

    out.add()
    if out.missing:
        out.add("FAIL: missing figures: " + "; ".join(out.missing))
    if failed:
        out.add("FAIL: " + " ".join(dict.fromkeys(failed)))
    if not out.missing and not failed:
        out.add("PASS: both levels signed off, every own check passed, every figure read")
    text = "\n".join(out.lines) + "\n"
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text(text)
    print(text, end="")
    return 1 if out.missing or failed else 0


if __name__ == "__main__":
    sys.exit(main())
