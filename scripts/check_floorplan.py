#!/usr/bin/env python3
"""Holds the placed engine, the placed top and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import statistics
import sys

ENGINE_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 4.0
CHANNEL_LIMIT = 12.0
ASPECT_LOW, ASPECT_HIGH = 1.9, 2.1
BAND_LOW, BAND_HIGH = 70.0, 90.0
ENGINE_PIN_LAYERS = {"M3", "M5"}
TOP_SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9"}
SIDE_PORTS = ("s_axi_", "irq", "clk", "axi_clk", "rst_n", "axi_rst_n", "scan_")
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def require(self, ok, what):
        if ok:
            self.passes += 1
            print(f"PASS: {what}")
        else:
            self.failures += 1
            print(f"FAIL: {what}")
        return ok

    def note(self, what):
        print(f"NOTE: {what}")


# Readers

def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return macros


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, match.group(1)))

    design["components"] = []
    components = def_section(text, "COMPONENTS")
    if components is None:
        raise ValueError(f"{path}: no COMPONENTS")
    for record in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({
                "name": name, "master": master, "status": status,
                "x": int(x) / scale if x else None, "y": int(y) / scale if y else None, "orient": orient})

    design["pins"] = []
    pins = def_section(text, "PINS") or ""
    for record in pins.split(";"):
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", record)
        use = re.search(r"USE (\w+)", record)
        if not name or not layer or not placed:
            continue
        x, y = int(placed.group(1)), int(placed.group(2))
        box = [int(value) for value in layer.groups()[1:]]
        design["pins"].append({
            "name": name.group(1), "layer": layer.group(1), "use": use.group(1) if use else "SIGNAL",
            "box": ((x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale)})

    design["nets"] = {}
    nets = def_section(text, "NETS") or ""
    for record in nets.split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)

    design["special_layers"] = {}
    special = def_section(text, "SPECIALNETS") or ""
    for record in special.split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            design["special_layers"][name.group(1)] = set(re.findall(r"(?:\+ ROUTED|NEW) (M\d+)", record))

    regular_layers = set()
    for match in re.finditer(r"(?:\+ ROUTED|NEW) (M\d+)", nets):
        regular_layers.add(match.group(1))
    design["net_layers"] = regular_layers
    return design


# Geometry

def cell_area(design, macros):
    area = 0.0
    for component in design["components"]:
        master = component["master"]
        if master.startswith(("FILL", "DECAP")):
            continue
        if master not in macros or macros[master]["size"] is None:
            raise ValueError(f"no LEF size for {master}")
        width, height = macros[master]["size"]
        area += width * height
    return area


def rows_area(design, macros):
    area = 0.0
    for x0, y0, x1, site in design["rows"]:
        area += (x1 - x0) * 0.27
    return area


def oriented_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bus_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(box, die):
    tolerance = 0.05
    if box[3] >= die[3] - tolerance:
        return "north"
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


# Engine

def check_engine(check, design, macros, settings):
    print(f"ldpc_engine: {design['path']}")
    die = design["die"]

    placed = [c for c in design["components"] if c["status"] != "UNPLACED"]
    check.require(len(placed) == len(design["components"]) and placed,
                  f"every engine cell is placed ({len(placed)} of {len(design['components'])})")

    core = rows_area(design, macros)
    utilization = 100.0 * cell_area(design, macros) / core if core else 0.0
    check.require(abs(utilization - ENGINE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"engine utilization {utilization:.1f}% is within {ENGINE_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")

    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    check.require(len(signal_pins) > 0, f"the engine has {len(signal_pins)} placed signal pins")
    off_edge = [p["name"] for p in signal_pins if edge_of(p["box"], die) != "north"]
    check.require(not off_edge, f"every signal pin is on the north (band-facing) edge ({len(off_edge)} elsewhere: {off_edge[:5]})")
    off_layer = [p["name"] for p in signal_pins if p["layer"] not in ENGINE_PIN_LAYERS]
    check.require(not off_layer, f"signal pins are on M3 or M5 ({len(off_layer)} elsewhere: {off_layer[:5]})")
    supply_layers = {p["layer"] for p in design["pins"] if p["use"] in ("POWER", "GROUND")}
    check.require(supply_layers == {"M6"}, f"supply pins are on M6 for the top's M7 straps (found {sorted(supply_layers)})")

    # Interface order along the edge: ingress, the four SRAM ports in order, egress
    centre = {}
    for pin in signal_pins:
        base, index = bus_index(pin["name"])
        if base.startswith("ing_"):
            group = "ingress"
        elif base.startswith("egr_"):
            group = "egress"
        elif base == "mem_rdata":
            group = f"memory_{index // 64}"
        elif base == "mem_wdata":
            group = f"memory_{index // 32}"
        else:
            continue
        centre.setdefault(group, []).append((pin["box"][0] + pin["box"][2]) / 2)
    order = ["ingress", "memory_0", "memory_1", "memory_2", "memory_3", "egress"]
    if check.require(all(group in centre for group in order), "every interface group has pins"):
        medians = [statistics.median(centre[group]) for group in order]
        check.require(medians == sorted(medians),
                      "interfaces run west to east: " + ", ".join(f"{g} {m:.1f}" for g, m in zip(order, medians)))

    # Scan
    flops = [c for c in design["components"] if re.match(r"(DFF|SDF|DHL|DLL)", c["master"])]
    scan_flops = [c for c in flops if c["master"].startswith("SDFH")]
    check.require(scan_flops and len(scan_flops) == len(flops),
                  f"every flop is a scan flop ({len(scan_flops)} of {len(flops)})")
    check_chain(check, design, {c["name"] for c in scan_flops}, "scan_in", "scan_out")

    # Settings
    check.require(settings.get("signal_layers") == "M2-M6" and settings.get("clock_layers", "").endswith("M6"),
                  f"engine routes up to M6 (signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')})")
    check.require(float(settings.get("target_utilization", 0)) == ENGINE_UTILIZATION / 100,
                  f"the engine is sized for {ENGINE_UTILIZATION:.0f}% (setting {settings.get('target_utilization')})")
    routed = design["net_layers"] - {"M1", "M2", "M3", "M4", "M5", "M6"}
    check.require(not routed, f"no engine signal wire above M6 (found {sorted(routed)})")


def check_chain(check, design, flops, scan_in, scan_out):
    """Follows the chain from the scan input port through SI and QN, and through buffers."""
    loads = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    masters = {c["name"]: c["master"] for c in design["components"]}
    start = pin_net.get(("PIN", scan_in))
    if not check.require(start is not None, f"port {scan_in} drives a net"):
        return
    seen = []
    net = start
    reached_out = False
    while net is not None and not reached_out:
        # The next SI may sit behind buffers that repair put on the QN net.
        frontier, reached, nxt = [net], {net}, None
        while frontier and nxt is None and not reached_out:
            current = frontier.pop(0)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin == scan_out:
                    reached_out = True
                elif pin == "SI" and inst in flops and inst not in seen and nxt is None:
                    seen.append(inst)
                    nxt = pin_net.get((inst, "QN"))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", masters.get(inst, "")):
                    output = pin_net.get((inst, "Y"))
                    if output is not None and output not in reached:
                        reached.add(output)
                        frontier.append(output)
        net = nxt
    check.require(reached_out and len(seen) == len(flops),
                  f"one chain runs from {scan_in} to {scan_out} through {len(seen)} of {len(flops)} scan flops")


# Top

def check_top(check, design, macros, settings, array):
    print(f"ldpc_top: {design['path']}")
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.require(ASPECT_LOW <= width / height <= ASPECT_HIGH,
                  f"outline {width:.1f} x {height:.1f} um is about 2:1 ({width / height:.2f})")

    engine_size = macros.get("ldpc_engine", {}).get("size")
    sram_size = macros.get("fakeregfile_128x64", {}).get("size")
    if not check.require(engine_size is not None and sram_size is not None, "engine and SRAM LEF sizes are known"):
        return

    engines = [c for c in design["components"] if c["master"] == "ldpc_engine"]
    srams = [c for c in design["components"] if c["master"] == "fakeregfile_128x64"]
    check.require(len(engines) == 16, f"16 engines are placed (found {len(engines)})")
    check.require(len(srams) == 64, f"64 SRAMs are placed (found {len(srams)})")
    fixed = [c["name"] for c in engines + srams if c["status"] not in ("FIXED", "FIRM", "COVER")]
    check.require(not fixed, f"engines and SRAMs are fixed ({len(fixed)} are not)")
    if not engines:
        return

    # Rows and orientation
    middle = (die[1] + die[3]) / 2
    south = sorted((c for c in engines if c["y"] < middle), key=lambda c: c["x"])
    north = sorted((c for c in engines if c["y"] >= middle), key=lambda c: c["x"])
    check.require(len(south) == 8 and len(north) == 8, f"eight engines in each row (south {len(south)}, north {len(north)})")
    wrong = [f"{c['name']} {DEF_ORIENT.get(c['orient'], c['orient'])}" for c in south if c["orient"] != "N"]
    check.require(not wrong, f"orientation: the south row is R0 ({len(wrong)} are not: {wrong[:3]})")
    wrong = [f"{c['name']} {DEF_ORIENT.get(c['orient'], c['orient'])}" for c in north if c["orient"] != "FS"]
    check.require(not wrong, f"orientation: the north row is MX ({len(wrong)} are not: {wrong[:3]})")
    engine_pins = [p for p in macros["ldpc_engine"]["pins"].values() if p["use"] == "SIGNAL"]
    on_north = all(abs(shape[4] - engine_size[1]) < 0.05 for pin in engine_pins for shape in pin["shapes"])
    check.require(engine_pins and on_north, "the engine abstract has its signal pins on its north edge, so R0 and MX face the band")

    # Channels between neighbours and the band between the rows
    for label, row in (("south", south), ("north", north)):
        for left, right in zip(row, row[1:]):
            channel = right["x"] - (left["x"] + engine_size[0])
            check.require(0 < channel <= CHANNEL_LIMIT,
                          f"channel {channel:.3f} um between {left['name']} and {right['name']} ({label}) is at most {CHANNEL_LIMIT:.0f} um")
    if south and north:
        band = (min(c["y"] for c in north) - max(c["y"] for c in south) - engine_size[1])
        check.require(BAND_LOW <= band <= BAND_HIGH, f"band between the rows is {band:.2f} um")
        band_box = (die[0], max(c["y"] for c in south) + engine_size[1], die[2], min(c["y"] for c in north))
    check.require(float(array.get("array_channel", 99)) <= CHANNEL_LIMIT,
                  f"the flow's channel setting {array.get('array_channel')} um is at most {CHANNEL_LIMIT:.0f} um")

    # SRAMs
    wrong = [c["name"] for c in srams if c["orient"] != "N"]
    check.require(not wrong, f"orientation: SRAMs are R0 ({len(wrong)} are not)")
    if south and north:
        outside = [c["name"] for c in srams if not (band_box[1] <= c["y"] and c["y"] + sram_size[1] <= band_box[3])]
        check.require(not outside, f"SRAMs stand in the band ({len(outside)} do not)")

    # Keep-outs: no cell within a block's halo, and room on each SRAM's pin side
    engine_halo = float(settings.get("engine_halo", 0))
    sram_halo = float(settings.get("sram_halo", 0))
    pin_room = float(settings.get("sram_pin_side_room", 0))
    check.require(engine_halo > 0 and sram_halo > 0 and pin_room > 0,
                  f"the flow sets halos (engine {engine_halo}, SRAM {sram_halo}) and SRAM pin-side room ({pin_room}) um")
    blocks = [(c, oriented_box(c, engine_size), engine_halo) for c in engines] + \
             [(c, oriented_box(c, sram_size), sram_halo) for c in srams]
    intruders = 0
    cells = [c for c in design["components"] if c["master"] not in ("ldpc_engine", "fakeregfile_128x64")]
    grid = {}
    for block, box, halo in blocks:
        keepout = grow(box, halo - 0.001)
        for gx in range(int(keepout[0] // 20), int(keepout[2] // 20) + 1):
            grid.setdefault(gx, []).append(keepout)
    for cell in cells:
        if cell["x"] is None:
            continue
        size = macros.get(cell["master"], {}).get("size")
        if size is None:
            check.require(False, f"no LEF size for {cell['master']}")
            return
        box = oriented_box(cell, size)
        if any(overlaps(box, keepout) for keepout in grid.get(int(box[0] // 20), []) + grid.get(int(box[2] // 20), [])):
            intruders += 1
    check.require(intruders == 0, f"no cell stands inside a block's halo ({intruders} do)")
    crowded = []
    for sram in srams:
        box = oriented_box(sram, sram_size)
        pin_side = (box[0] - pin_room, box[1], box[0], box[3])
        for other, other_box, _ in blocks:
            if other is not sram and overlaps(pin_side, other_box):
                crowded.append(sram["name"])
    check.require(not crowded, f"every SRAM has {pin_room} um clear on its pin side ({len(crowded)} do not)")

    # Pins
    columns = [c["x"] for c in south]
    faults = {"ingress": [], "egress": [], "side": [], "layer": []}
    counted = {"ingress": 0, "egress": 0}
    for pin in design["pins"]:
        name, box = pin["name"], pin["box"]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] not in TOP_SIGNAL_LAYERS:
            faults["layer"].append(name)
        base, index = bus_index(name)
        edge = edge_of(box, die)
        if base.startswith("ing_") or base.startswith("egr_"):
            per_channel = {"ing_data": 128, "egr_data": 128, "egr_status": 9}.get(base, 1)
            channel = index // per_channel if index is not None else -1
            column = channel % 8
            x = (box[0] + box[2]) / 2
            inside = 0 <= channel < 16 and len(columns) == 8 and columns[column] <= x <= columns[column] + engine_size[0]
            wanted = "south" if base.startswith("ing_") else "north"
            counted["ingress" if wanted == "south" else "egress"] += 1
            if edge != wanted or not inside:
                faults["ingress" if wanted == "south" else "egress"].append(name)
        elif base.startswith(SIDE_PORTS):
            if edge != "west" or not (band_box[1] <= box[1] and box[3] <= band_box[3]):
                faults["side"].append(name)
        else:
            faults["side"].append(name)
    check.require(counted["ingress"] == 16 * 130 and counted["egress"] == 16 * 140,
                  f"16 ingress ports of 130 pins and 16 egress ports of 140 (found {counted['ingress']} and {counted['egress']})")
    check.require(not faults["ingress"], f"ingress pins are on the south edge under their engine column ({len(faults['ingress'])} are not)")
    check.require(not faults["egress"], f"egress pins are on the north edge over their engine column ({len(faults['egress'])} are not)")
    check.require(not faults["side"], f"AXI4-Lite, irq, clock, reset and scan pins are on the west edge at the band ({len(faults['side'])} are not)")
    check.require(not faults["layer"], f"top signal pins are on M2 to M7 ({len(faults['layer'])} are not)")

    # Layers
    check.require(settings.get("signal_layers") == "M2-M7" and settings.get("clock_layers", "").endswith("M7"),
                  f"top routes up to M7 (signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')})")
    routed = design["net_layers"] & POWER_ONLY_LAYERS
    check.require(not routed, f"no top signal wire on M8 or M9 (found {sorted(routed)})")
    power_nets = {net for net, layers in design["special_layers"].items() if layers & POWER_ONLY_LAYERS}
    check.require(power_nets and power_nets <= {"VDD", "VSS"}, f"M8 and M9 carry the supplies only ({sorted(power_nets)})")

    # Scan: flops are swapped; the 17 chains are stitched with the clock tree.
    flops = [c for c in cells if re.match(r"(DFF|SDF)", c["master"])]
    scan_flops = [c for c in flops if c["master"].startswith("SDFH")]
    check.require(flops and len(scan_flops) == len(flops), f"every top flop is a scan flop ({len(scan_flops)} of {len(flops)})")
    check.note("the top's 17 scan chains are not stitched yet, so their order and clocks are not checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--engine-def", help="placed engine DEF")
    parser.add_argument("--top-def", help="placed top DEF")
    parser.add_argument("--engine-lef", help="engine abstract LEF, needed with --top-def")
    parser.add_argument("--flow", default="flow", help="flow folder with the settings")
    arguments = parser.parse_args()

    check = Check()
    try:
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs.append(os.path.join(arguments.platform, "lef", "fakeregfile_128x64.lef"))
        if arguments.engine_lef:
            lefs.append(arguments.engine_lef)
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing:
            raise ValueError(f"missing LEF files: {missing}")
        macros = read_lef_macros(lefs)
        array = read_settings(os.path.join(arguments.flow, "lib", "array.tcl"))
        if not arguments.engine_def and not arguments.top_def:
            raise ValueError("nothing to check: give --engine-def, --top-def or both")
        if arguments.engine_def:
            settings = read_settings(os.path.join(arguments.flow, "ldpc_engine", "setup.tcl"))
            check_engine(check, read_def(arguments.engine_def), macros, settings)
        if arguments.top_def:
            if not arguments.engine_lef:
                raise ValueError("--top-def needs --engine-lef")
            settings = read_settings(os.path.join(arguments.flow, "ldpc_top", "setup.tcl"))
            check_top(check, read_def(arguments.top_def), macros, settings, array)
    except (OSError, ValueError, KeyError, IndexError) as error:
        check.require(False, f"the check could not run: {error}")

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures or not check.passes else 0


if __name__ == "__main__":
    sys.exit(main())
