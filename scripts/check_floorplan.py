#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

MACROS = {
    "u_frame_buffer": "fakeram7_2048x39",
    "u_exponent_ram": "fakeram_256x64",
    "u_pointer_ram": "fakeram7_256x32",
    "u_table_ram": "fakeram_256x64",
    "u_fft_bank[0]": "fakeram7_128x64",
    "u_fft_bank[1]": "fakeram7_128x64",
    "u_delay_line[0]": "fakeram_256x128",
    "u_delay_line[1]": "fakeram_256x128",
}

# DEF orientation names of R0 and MY
FACING_WEST = "N"
FACING_EAST = "FN"

BAND_UTILIZATION_MAX = 0.65
BAND_TOLERANCE_UM = 1.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_platform(path):
    text = Path(path).read_text()
    lefs = []
    for name in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?$", text, re.M)
        lefs += match.group(1).split()
    return lefs


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in re.search(
            r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M)
        self.rows = []
        for x, y, count, step in rows:
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                             statement, re.S)
            if not match:
                name, master = statement.split()[1:3]
                self.components[plain(name)] = {"master": master, "placed": False}
                continue
            name, master, status, x, y, orientation = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left = float(x) / self.units
            bottom = float(y) / self.units
            self.components[plain(name)] = {
                "master": master, "placed": True, "status": status, "orientation": orientation,
                "box": (left, bottom, left + width, bottom + height)}
        self.pins = {}
        for statement in statements(text, "PINS"):
            name = plain(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
            if place:
                self.pins[name] = {"layer": layer.group(1) if layer else None,
                                   "x": float(place.group(1)) / self.units, "y": float(place.group(2)) / self.units}
        self.nets = {}
        self.pin_net = {}
        for statement in statements(text, "NETS"):
            name = plain(statement.split()[1])
            connections = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
            self.nets[name] = connections
            for connection in connections:
                self.pin_net[connection] = name

    # the first load that matches, looking through buffers and inverters that repair put in
    def follow(self, net, wanted):
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if wanted(instance, pin):
                    return instance
            for instance, pin in self.nets.get(net, []):
                component = self.components.get(instance)
                if component and pin == "A" and REPEATER.match(component["master"]):
                    frontier.append(self.pin_net.get((instance, "Y")))
        return None


REPEATER = re.compile(r"^(BUF|HB|INV)")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def find_macro(design, instance):
    base, _, index = instance.partition("[")
    index = index.rstrip("]")
    if index:
        pattern = re.compile(rf"(^|\.)({re.escape(base)}\[{index}\]|[^.]*\[{index}\]\.{re.escape(base)})\.")
    else:
        pattern = re.compile(rf"(^|\.){re.escape(base)}\.")
    return [name for name, component in design.components.items()
            if component["master"] == MACROS[instance] and pattern.search(name)]


def near(value, target):
    return abs(value - target) <= BAND_TOLERANCE_UM


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", default="signoff/audio_decoder.limits.toml")
    parser.add_argument("--spares", metavar="PREFIX", help="scan flops with this name prefix are spares, off the chains")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    design = Design(arguments.def_file, read_sizes(read_platform(arguments.platform)))
    report = Report()
    halo = float(config["MACRO_HALO"])

    # core from the rows
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[2] for row in design.rows), max(row[1] for row in design.rows))
    row_height = sorted({row[1] for row in design.rows})[1] - sorted({row[1] for row in design.rows})[0]
    core = (core[0], core[1], core[2], core[3] + row_height)

    # macros by the plan's names
    boxes = {}
    for instance in MACROS:
        found = find_macro(design, instance)
        report.check(len(found) == 1, f"macro {instance}: {len(found)} instance found")
        if len(found) == 1:
            component = design.components[found[0]]
            boxes[instance] = (component["box"], component["orientation"], component.get("status"))
    if len(boxes) != len(MACROS):
        sys.exit(1)

    frame, frame_orientation, _ = boxes["u_frame_buffer"]
    report.check(frame_orientation == FACING_EAST, f"frame buffer mirrored, pins east ({frame_orientation})")
    report.check(frame[0] <= core[0] + BAND_TOLERANCE_UM and frame[1] <= core[1] + BAND_TOLERANCE_UM,
                 f"frame buffer at the southwest corner ({frame[0]:.2f}, {frame[1]:.2f})")

    column_left = boxes["u_exponent_ram"][0][0]
    west_band = column_left - halo - (frame[2] + halo)
    report.check(near(west_band, float(config["WEST_BAND"])), f"west band {west_band:.2f} um wide")
    middle_y = (design.die[1] + design.die[3]) / 2
    clock_root_bottom = core[3] - float(config["CLOCK_ROOT_HEIGHT"])
    for instance in ("u_exponent_ram", "u_pointer_ram"):
        box, orientation, _ = boxes[instance]
        report.check(orientation == FACING_WEST, f"{instance} pins west ({orientation})")
        report.check(near(box[0], column_left) and box[1] >= middle_y - row_height and box[3] <= clock_root_bottom - halo + 0.1,
                     f"{instance} in the center column, north half, below the clock root area")
    for instance in ("u_table_ram", "u_fft_bank[0]", "u_fft_bank[1]"):
        box, orientation, _ = boxes[instance]
        report.check(orientation == FACING_EAST, f"{instance} mirrored, pins east ({orientation})")
        report.check(near(box[0], column_left) and box[3] <= middle_y,
                     f"{instance} in the center column, south half")
    column_right = max(boxes[instance][0][2] for instance in
                       ("u_exponent_ram", "u_pointer_ram", "u_table_ram", "u_fft_bank[0]", "u_fft_bank[1]"))
    delay_boxes = [boxes["u_delay_line[0]"][0], boxes["u_delay_line[1]"][0]]
    east_band = min(box[0] for box in delay_boxes) - halo - (column_right + halo)
    report.check(east_band > 0, f"east band {east_band:.2f} um wide")
    for instance in ("u_delay_line[0]", "u_delay_line[1]"):
        box, orientation, _ = boxes[instance]
        report.check(orientation == FACING_WEST, f"{instance} pins west ({orientation})")
        report.check(box[2] >= design.die[2] - float(config["CORE_MARGIN"]) - BAND_TOLERANCE_UM,
                     f"{instance} on the east edge")
    north, south = sorted(delay_boxes, key=lambda box: -box[1])
    output_pins = [pin for name, pin in design.pins.items() if name.startswith("m_axis_")]
    report.check(all(south[3] < pin["y"] < north[1] for pin in output_pins),
                 "delay lines one north and one south of the output pins")
    for instance, (box, _, status) in boxes.items():
        report.check(status in ("FIXED", "FIRM"), f"{instance} fixed ({status})")

    # keep-outs
    macro_boxes = [box for box, _, _ in boxes.values()]
    names = list(boxes)
    close = [f"{names[first]} and {names[second]}" for first in range(len(names)) for second in range(first + 1, len(names))
             if overlap(grow(macro_boxes[first], halo), macro_boxes[second])]
    report.check(not close, f"macros at least a halo apart{' (not ' + close[0] + ')' if close else ''}")
    clock_root = (column_left, clock_root_bottom, column_right, core[3])
    report.check(not any(overlap(box, clock_root) for box in macro_boxes), "clock root area free of macros")
    intruders = [name for name, component in design.components.items()
                 if component["placed"] and component["master"] not in MACROS.values()
                 and any(overlap(component["box"], grow(box, halo - 0.001)) for box in macro_boxes)]
    report.check(not intruders, f"halos free of cells ({len(intruders)} inside{', ' + intruders[0] if intruders else ''})")

    # utilization per band
    bands = {
        "west": (frame[2] + halo, core[1], column_left - halo, core[3]),
        "east": (column_right + halo, core[1], min(box[0] for box in delay_boxes) - halo, core[3]),
    }
    for band, area in bands.items():
        free = (area[2] - area[0]) * (area[3] - area[1])
        for box in macro_boxes:
            grown = grow(box, halo)
            width = min(grown[2], area[2]) - max(grown[0], area[0])
            height = min(grown[3], area[3]) - max(grown[1], area[1])
            if width > 0 and height > 0:
                free -= width * height
        used = 0.0
        for component in design.components.values():
            if not component["placed"] or component["master"] in MACROS.values():
                continue
            box = component["box"]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if area[0] <= centre[0] < area[2] and area[1] <= centre[1] < area[3]:
                used += (box[2] - box[0]) * (box[3] - box[1])
        utilization = used / free
        report.check(utilization <= BAND_UTILIZATION_MAX, f"{band} band utilization {100 * utilization:.1f}%")

    # pin sides
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    sides = {
        "north": lambda pin: pin["y"] >= design.die[3] - 1,
        "south": lambda pin: pin["y"] <= design.die[1] + 1,
        "west": lambda pin: pin["x"] <= design.die[0] + 1,
        "east": lambda pin: pin["x"] >= design.die[2] - 1,
    }
    groups = [
        ("clocks and resets", ("core_clk", "core_rst_n", "transport_clk", "transport_rst_n"), "north",
         lambda pin: abs(pin["x"] - die_width / 2) <= 0.1 * die_width),
        ("input stream", ("s_axis_",), "west", lambda pin: pin["y"] >= 0.6 * die_height),
        ("output stream", ("m_axis_",), "east", lambda pin: abs(pin["y"] - die_height / 2) <= 0.25 * die_height),
        ("scan", ("scan_",), "south", lambda pin: abs(pin["x"] - die_width / 2) <= 0.2 * die_width),
    ]
    for label, prefixes, side, placement in groups:
        pins = [pin for name, pin in design.pins.items() if name.startswith(prefixes)]
        wrong = [pin for pin in pins if not (sides[side](pin) and placement(pin))]
        report.check(pins and not wrong, f"{label}: {len(pins)} pins on the {side} edge in place ({len(wrong)} astray)")

    # routing layers
    limits = tomllib.loads(Path(arguments.limits).read_text())
    top_layer = limits.get("routing", {}).get("top_layer", "M7")
    report.check(config["MIN_ROUTING_LAYER"] == "M2" and config["MAX_ROUTING_LAYER"] == top_layer,
                 f"signal layers {config['MIN_ROUTING_LAYER']} to {config['MAX_ROUTING_LAYER']}")
    layer_number = lambda layer: int(layer[1:]) if layer and layer[1:].isdigit() else 0
    signal_pins = [pin for name, pin in design.pins.items() if name not in ("VDD", "VSS")]
    report.check(all(2 <= layer_number(pin["layer"]) <= layer_number(top_layer) for pin in signal_pins),
                 "signal pins within the signal layers")

    # scan chains
    flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    transport_net = design.pin_net.get(("PIN", "transport_clk"))
    chain_count = int(config["SCAN_CHAINS"])
    transport_chain = int(config["TRANSPORT_SCAN_CHAIN"])
    covered = set()
    for chain in range(chain_count):
        net = design.pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while True:
            flop = design.follow(net, lambda instance, pin: pin == "SI" and instance in flops)
            if flop is None or flop in order:
                break
            order.append(flop)
            net = design.pin_net.get((flop, "QN"))
        gate = design.follow(net, lambda instance, pin: pin == "A" and instance.startswith("scan_out_gate"))
        reaches_port = gate is not None and design.follow(
            design.pin_net.get((gate, "Y")), lambda instance, pin: (instance, pin) == ("PIN", f"scan_out[{chain}]")) is not None
        enabled = gate is not None and design.pin_net.get((gate, "B")) is not None and design.follow(
            design.pin_net.get(("PIN", "scan_en")),
            lambda instance, pin: (instance, pin) == (gate, "B")) is not None
        clocks = {design.pin_net.get((flop, "CLK")) == transport_net for flop in order}
        expected = {chain == transport_chain}
        last = order[-1] if order else ""
        report.check(order and reaches_port and enabled and clocks == expected and "first_stage" not in last,
                     f"scan chain {chain}: {len(order)} flops, {'transport' if chain == transport_chain else 'core'} "
                     f"clock, ends at {last or 'nothing'}, out through a gate on scan_en" if enabled
                     else f"scan chain {chain}: {len(order)} flops, output not gated by scan_en")
        covered |= set(order)
    spares = {flop for flop in flops if arguments.spares and flop.startswith(arguments.spares)}
    report.check(covered == flops - spares, f"every scan flop on a chain ({len(covered)} of {len(flops - spares)})")
    if arguments.spares:
        report.check(spares and not covered & spares,
                     f"spare flops off the chains ({len(spares - covered)} of {len(spares)})")

    print(f"{report.failures} checks failed" if report.failures else "floorplan and scan targets met")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
