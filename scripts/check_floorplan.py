#!/usr/bin/env python3
import argparse
import re
import sys

UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
CLOCK_CORNER_REACH = 30.0
LAYER_LIMIT = {"hpce_partition": 6, "hpce": 7}

# pin edge of the SRAM after each DEF orientation, and whether its address end points south
SRAM_PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
SRAM_ADDRESS_SOUTH = {"N": False, "FN": False, "S": True, "FS": True}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEF files")
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}}
    section = None
    pin = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    design["die"] = [int(value) / units for value in match.groups()]
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not placed:
                raise Unreadable(f"{path}: unplaced component {words[1]}")
            design["components"].append({
                "name": words[1].replace("\\", ""),
                "master": words[2],
                "x": int(placed.group(2)) / units,
                "y": int(placed.group(3)) / units,
                "orient": placed.group(4),
            })
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "use": "SIGNAL", "layer": None, "x": None, "y": None}
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    pin["use"] = use.group(1)
                design["pins"][words[1]] = pin
            layer = re.search(r"\+ LAYER (\w+)", line)
            if layer and pin["layer"] is None:
                pin["layer"] = layer.group(1)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if placed and pin["x"] is None:
                pin["x"] = int(placed.group(2)) / units
                pin["y"] = int(placed.group(3)) / units
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"{path}: no components or pins")
    return design


def edge_of(pin, die):
    left, bottom, right, top = die
    distances = {
        "west": abs(pin["x"] - left),
        "east": abs(right - pin["x"]),
        "south": abs(pin["y"] - bottom),
        "north": abs(top - pin["y"]),
    }
    return min(distances, key=distances.get)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise Unreadable(f"layer {name} is not a metal layer")
    return int(match.group(1))


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass " if passed else "MISS ") + text)
        if not passed:
            self.misses += 1


def check_common(report, level, design, settings):
    signal_pins = [pin for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        if pin["x"] is None:
            raise Unreadable(f"pin {pin['name']} is not placed")
    highest = max(layer_number(pin["layer"]) for pin in signal_pins)
    report.check(highest <= LAYER_LIMIT[level], f"signal pins up to M{highest}, limit M{LAYER_LIMIT[level]}")
    routing_top = layer_number(settings["signal_layers"].split("-")[1])
    report.check(routing_top <= LAYER_LIMIT[level],
                 f"routing layers {settings['signal_layers']}, limit M{LAYER_LIMIT[level]}")
    return signal_pins


def check_srams(report, design, sizes, settings):
    srams = [component for component in design["components"] if component["master"] == settings["sram_master"]]
    halo = float(settings["sram_halo"])
    boxes = [footprint(sram, sizes) for sram in srams]
    intruders = 0
    for component in design["components"]:
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        if component["master"] == settings["sram_master"] or component["master"] == settings["tap_master"]:
            continue
        x0, y0, x1, y1 = footprint(component, sizes)
        for left, bottom, right, top in boxes:
            if x0 < right + halo and x1 > left - halo and y0 < top + halo and y1 > bottom - halo:
                intruders += 1
    report.check(intruders == 0, f"{intruders} cells inside the {halo} um keep-out of {len(srams)} SRAMs")
    return srams


def check_partition(report, design, sizes, settings):
    signal_pins = check_common(report, "hpce_partition", design, settings)
    left, bottom, right, top = design["die"]
    long_edge = "south" if right - left >= top - bottom else "west"
    off_edge = [pin["name"] for pin in signal_pins if edge_of(pin, design["die"]) != long_edge]
    report.check(not off_edge, f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} pins on the {long_edge} edge")

    srams = check_srams(report, design, sizes, settings)
    report.check(len(srams) == 8, f"{len(srams)} SRAMs, 8 expected")
    pattern = settings["sram_pattern"]
    pairs = {}
    for sram in srams:
        match = re.search(pattern.replace("\\\\", "\\"), sram["name"])
        if not match:
            raise Unreadable(f"SRAM {sram['name']} does not match {pattern}")
        pairs.setdefault(int(match.group(1)), {})[int(match.group(2))] = sram
    for bank, pair in sorted(pairs.items()):
        if sorted(pair) != [0, 1]:
            report.check(False, f"bank {bank} has triangles {sorted(pair)}")
            continue
        west, east = sorted(pair.values(), key=lambda sram: sram["x"])
        facing = SRAM_PIN_EDGE[west["orient"]] == "east" and SRAM_PIN_EDGE[east["orient"]] == "west"
        address = SRAM_ADDRESS_SOUTH[west["orient"]] and SRAM_ADDRESS_SOUTH[east["orient"]]
        report.check(facing, f"bank {bank} pair faces its column ({west['orient']}, {east['orient']})")
        report.check(address, f"bank {bank} pair has its address pins at the south end")
        north = max(footprint(sram, sizes)[3] for sram in pair.values())
        report.check(top - north < float(settings["core_margin"]) + 0.3, f"bank {bank} pair on the north edge")

    core_area = float(settings["core_width"]) * float(settings["core_height"])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"])
    utilization = 100.0 * used / core_area
    target = float(settings["utilization_target"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}%, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")


def check_top(report, design, sizes, settings):
    signal_pins = check_common(report, "hpce", design, settings)
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    report.check(abs(aspect - ASPECT_TARGET) <= ASPECT_TARGET * ASPECT_TOLERANCE, f"outline {aspect:.3f}:1, target 1.5:1")

    sides = [("client_", "west"), ("line_", "east"), ("s_axi_", "south"), ("axi_", "south"),
             ("tck", "south"), ("tms", "south"), ("tdi", "south"), ("tdo", "south"), ("trst_n", "south"),
             ("scan_", "south"), ("rst_n", "south")]
    for pin in signal_pins:
        for prefix, side in sides:
            if pin["name"].startswith(prefix):
                edge = edge_of(pin, design["die"])
                if edge != side:
                    report.check(False, f"pin {pin['name']} on the {edge} edge, {side} expected")
                break
    report.check(True, f"{len(signal_pins)} pins checked for their sides")
    clock = design["pins"].get("clk")
    if clock is None:
        raise Unreadable("no clk pin")
    reach = (clock["x"] - left) + (clock["y"] - bottom)
    report.check(reach <= CLOCK_CORNER_REACH, f"clk {reach:.1f} um from the southwest corner")

    check_srams(report, design, sizes, settings)
    partitions = {c["name"]: c for c in design["components"] if c["master"] == "hpce_partition"}
    report.check(len(partitions) == 4, f"{len(partitions)} partitions, 4 expected")
    expected = {"u_partition0": ("N", "north"), "u_partition1": ("N", "north"),
                "u_partition2": ("FS", "south"), "u_partition3": ("FS", "south")}
    for name, (orient, row) in expected.items():
        if name in partitions:
            report.check(partitions[name]["orient"] == orient,
                         f"{name} orientation {partitions[name]['orient']}, {orient} expected")
    if len(partitions) == 4:
        boxes = {name: footprint(component, sizes) for name, component in partitions.items()}
        for west, east in (("u_partition0", "u_partition1"), ("u_partition2", "u_partition3")):
            channel = boxes[east][0] - boxes[west][2]
            report.check(0 <= channel <= CHANNEL_LIMIT, f"channel between {west} and {east} {channel:.2f} um")
        spine = boxes["u_partition0"][1] - boxes["u_partition2"][3]
        report.check(spine > 0, f"spine between the partition rows {spine:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LAYER_LIMIT))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="the level's setup.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.flow)
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        if arguments.level == "hpce_partition":
            check_partition(report, design, sizes, settings)
        else:
            check_top(report, design, sizes, settings)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"FAIL cannot check {arguments.level}: {type(error).__name__}: {error}")
        return 2
    print(f"{arguments.level}: {report.misses} floorplan misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
