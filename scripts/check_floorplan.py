#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

# the plan's macros by instance and master: release 1.x, and the square-slot derivative (release 3.0), whose frame
# buffer is the 256 x 256 macro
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
SQUARE_MACROS = dict(MACROS, u_frame_buffer="fakeram7_256x256")
PLANS = {"release": MACROS, "square": SQUARE_MACROS}

# DEF orientation names of R0 and MY
FACING_WEST = "N"
FACING_EAST = "FN"

BAND_UTILIZATION_MAX = 0.65
BAND_TOLERANCE_UM = 1.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# starting utilization of the square plan on release 1.0's basis (synthesized cells and the macros' Liberty areas
# over the core): release 1.x's outline was set at a starting utilization of 53% (doc/specification.rst, Floorplan),
# and its placement density and band rules, which the derivative keeps, were proven there. The square outline is
# the slot and not a utilization rule, so the check bounds the start by release 1.x's: no denser than 53%
STARTING_UTILIZATION_MAX = 0.53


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


def read_lists(path):
    lists = {}
    for name, value in re.findall(r"^set (\w+) \{?([^}\n]*)\}?$", Path(path).read_text(), re.M):
        lists[name] = value.split()
    return lists


# signal inputs of each macro, its clock left out, as the square floorplan counts them
def read_inputs(lefs):
    inputs = {}
    for lef in lefs:
        name = pin = None
        direction = use = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                inputs[name] = 0
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin, direction, use = words[1], None, None
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE":
                use = words[1]
            elif pin and len(words) == 2 and words == ["END", pin]:
                if direction == "INPUT" and use in (None, "SIGNAL") and pin != "clk":
                    inputs[name] += 1
                pin = None
    return inputs


LIBERTY_AREA = re.compile(r"^\s*(?:area\s*:\s*([0-9.eE+-]+)|pin\s*\(|cell\s*\()", re.M)


# cell areas from the Liberty files that the platform names, read until every wanted cell is found. A cell's area
# stands among its first attributes, before its pins
def read_areas(paths, wanted):
    areas = {}
    for path in paths:
        if wanted <= set(areas):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M):
            area = LIBERTY_AREA.search(text, match.end())
            if area and area.group(1):
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


# masters of a flat synthesized netlist's instances
def read_netlist(path):
    masters = {}
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(), re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters[master] = masters.get(master, 0) + 1
    return masters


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
        self.site_width = min((float(step) / self.units for _, _, _, step in rows), default=0.0)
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


def find_macro(design, instance, macros=MACROS):
    base, _, index = instance.partition("[")
    index = index.rstrip("]")
    if index:
        pattern = re.compile(rf"(^|\.)({re.escape(base)}\[{index}\]|[^.]*\[{index}\]\.{re.escape(base)})\.")
    else:
        pattern = re.compile(rf"(^|\.){re.escape(base)}\.")
    return [name for name, component in design.components.items()
            if component["master"] == macros[instance] and pattern.search(name)]


def near(value, target):
    return abs(value - target) <= BAND_TOLERANCE_UM


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def check_keepouts(report, design, boxes, masters, halo, clock_root, apart, apart_label):
    macro_boxes = [box for box, _, _ in boxes.values()]
    names = list(boxes)
    close = [f"{names[first]} and {names[second]}" for first in range(len(names)) for second in range(first + 1, len(names))
             if overlap(grow(macro_boxes[first], apart), macro_boxes[second])]
    report.check(not close, f"macros at least {apart_label} apart{' (not ' + close[0] + ')' if close else ''}")
    report.check(not any(overlap(box, clock_root) for box in macro_boxes), "clock root area free of macros")
    intruders = [name for name, component in design.components.items()
                 if component["placed"] and component["master"] not in masters
                 and any(overlap(component["box"], grow(box, halo - 0.001)) for box in macro_boxes)]
    report.check(not intruders, f"halos free of cells ({len(intruders)} inside{', ' + intruders[0] if intruders else ''})")


# cell area over the free area of a band, a list of rectangles that do not overlap, without the macros and halos
def band_utilization(design, rectangles, macro_boxes, masters, halo):
    free = 0.0
    for area in rectangles:
        free += (area[2] - area[0]) * (area[3] - area[1])
        for box in macro_boxes:
            grown = grow(box, halo)
            width = min(grown[2], area[2]) - max(grown[0], area[0])
            height = min(grown[3], area[3]) - max(grown[1], area[1])
            if width > 0 and height > 0:
                free -= width * height
    used = 0.0
    for component in design.components.values():
        if not component["placed"] or component["master"] in masters:
            continue
        box = component["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if any(area[0] <= centre[0] < area[2] and area[1] <= centre[1] < area[3] for area in rectangles):
            used += (box[2] - box[0]) * (box[3] - box[1])
    return used / free


def pin_sides(design):
    return {
        "north": lambda pin: pin["y"] >= design.die[3] - 1,
        "south": lambda pin: pin["y"] <= design.die[1] + 1,
        "west": lambda pin: pin["x"] <= design.die[0] + 1,
        "east": lambda pin: pin["x"] >= design.die[2] - 1,
    }


def check_pins(report, design, groups):
    sides = pin_sides(design)
    for label, prefixes, side, placement in groups:
        pins = [pin for name, pin in design.pins.items() if name.startswith(prefixes)]
        wrong = [pin for pin in pins if not (sides[side](pin) and placement(pin))]
        report.check(pins and not wrong, f"{label}: {len(pins)} pins on the {side} edge in place ({len(wrong)} astray)")


def check_layers(report, design, config, limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    top_layer = limits.get("routing", {}).get("top_layer", "M7")
    report.check(config["MIN_ROUTING_LAYER"] == "M2" and config["MAX_ROUTING_LAYER"] == top_layer,
                 f"signal layers {config['MIN_ROUTING_LAYER']} to {config['MAX_ROUTING_LAYER']}")
    layer_number = lambda layer: int(layer[1:]) if layer and layer[1:].isdigit() else 0
    signal_pins = [pin for name, pin in design.pins.items() if name not in ("VDD", "VSS")]
    report.check(all(2 <= layer_number(pin["layer"]) <= layer_number(top_layer) for pin in signal_pins),
                 "signal pins within the signal layers")


def check_scan(report, design, config, spare_prefix):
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
    spares = {flop for flop in flops if spare_prefix and flop.startswith(spare_prefix)}
    report.check(covered == flops - spares, f"every scan flop on a chain ({len(covered)} of {len(flops - spares)})")
    if spare_prefix:
        report.check(spares and not covered & spares,
                     f"spare flops off the chains ({len(spares - covered)} of {len(spares)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", default="release", choices=sorted(PLANS),
                        help="release: the floorplan of releases 1.x; square: the square-slot derivative (release 3.0)")
    parser.add_argument("--config", default="flow/config.mk", help="the flow settings whose bands and layers apply")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", default="signoff/audio_decoder.limits.toml")
    parser.add_argument("--spares", metavar="PREFIX", help="scan flops with this name prefix are spares, off the chains")
    parser.add_argument("--synth", help="synthesized netlist, for the square plan's starting utilization "
                        "(default: synth.v of the build folder that holds the DEF's results folder)")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    design = Design(arguments.def_file, read_sizes(read_platform(arguments.platform)))
    report = Report()
    if arguments.plan == "square":
        square_plan(arguments, config, design, report)
    else:
        release_plan(arguments, config, design, report)

    print(f"{report.failures} checks failed" if report.failures else "floorplan and scan targets met")
    sys.exit(1 if report.failures else 0)


def core_of(design):
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[2] for row in design.rows), max(row[1] for row in design.rows))
    row_height = sorted({row[1] for row in design.rows})[1] - sorted({row[1] for row in design.rows})[0]
    return (core[0], core[1], core[2], core[3] + row_height), row_height


def find_macros(design, report, macros):
    boxes = {}
    for instance in macros:
        found = find_macro(design, instance, macros)
        report.check(len(found) == 1, f"macro {instance}: {len(found)} instance found")
        if len(found) == 1:
            component = design.components[found[0]]
            boxes[instance] = (component["box"], component["orientation"], component.get("status"))
    if len(boxes) != len(macros):
        sys.exit(1)
    return boxes


# the floorplan of releases 1.x: a tall die, the center column, the delay lines on the east edge
def release_plan(arguments, config, design, report):
    halo = float(config["MACRO_HALO"])

    # core from the rows
    core, row_height = core_of(design)

    # macros by the plan's names
    boxes = find_macros(design, report, MACROS)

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
    clock_root = (column_left, clock_root_bottom, column_right, core[3])
    check_keepouts(report, design, boxes, MACROS.values(), halo, clock_root, halo, "a halo")

    # utilization per band
    bands = {
        "west": (frame[2] + halo, core[1], column_left - halo, core[3]),
        "east": (column_right + halo, core[1], min(box[0] for box in delay_boxes) - halo, core[3]),
    }
    for band, area in bands.items():
        utilization = band_utilization(design, [area], macro_boxes, MACROS.values(), halo)
        report.check(utilization <= BAND_UTILIZATION_MAX, f"{band} band utilization {100 * utilization:.1f}%")

    # pin sides
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    groups = [
        ("clocks and resets", ("core_clk", "core_rst_n", "transport_clk", "transport_rst_n"), "north",
         lambda pin: abs(pin["x"] - die_width / 2) <= 0.1 * die_width),
        ("input stream", ("s_axis_",), "west", lambda pin: pin["y"] >= 0.6 * die_height),
        ("output stream", ("m_axis_",), "east", lambda pin: abs(pin["y"] - die_height / 2) <= 0.25 * die_height),
        ("scan", ("scan_",), "south", lambda pin: abs(pin["x"] - die_width / 2) <= 0.2 * die_width),
    ]
    check_pins(report, design, groups)

    # routing layers
    check_layers(report, design, config, arguments.limits)

    # scan chains
    check_scan(report, design, config, arguments.spares)


def goal_max(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return float(goal["max"])
    return None


def span(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# the square-slot derivative's floorplan (release 3.0): the slot's die, the frame buffer on the west edge, two
# side-by-side pairs in the center, the delay lines staggered in the east band
def square_plan(arguments, config, design, report):
    halo = float(config["MACRO_HALO"])
    platform = read_lists(arguments.platform)
    limits = tomllib.loads(Path(arguments.limits).read_text())

    # slot: the die against the limits file's goals, the core inside margins snapped to whole sites and rows
    core, row_height = core_of(design)
    site_width = design.site_width
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    for label, figure, value, unit in (("die width", "die_width_um", die_width, "um"),
                                       ("die height", "die_height_um", die_height, "um"),
                                       ("die area", "die_area_um2", die_width * die_height, "um2")):
        bound = goal_max(limits, figure)
        report.check(bound is not None and value <= bound,
                     f"slot: {label} {value:,.3f} {unit}, "
                     + (f"at most {bound:,g} ({figure} in {arguments.limits})" if bound is not None
                        else f"no goal {figure} in {arguments.limits}"))
    margin = float(config["CORE_MARGIN"])
    margin_x = -(-round(margin * design.units) // round(site_width * design.units)) * site_width
    margin_y = -(-round(margin * design.units) // round(row_height * design.units)) * row_height
    margins = (core[0] - design.die[0], core[1] - design.die[1], design.die[2] - core[2], design.die[3] - core[3])
    report.check(all(abs(found - wanted) < 0.001 for found, wanted in zip(margins, (margin_x, margin_y) * 2)),
                 f"core inside margins of {margin_x:.3f} um (sites) and {margin_y:.3f} um (rows): "
                 + ", ".join(f"{value:.3f}" for value in margins))

    # macros by the plan's names
    boxes = find_macros(design, report, SQUARE_MACROS)
    inputs = read_inputs(platform.get("macro_lefs", []))
    box = lambda instance: boxes[instance][0]
    middle_y = (design.die[1] + design.die[3]) / 2
    clock_root_bottom = core[3] - float(config["CLOCK_ROOT_HEIGHT"])
    centre_y = lambda area: (area[1] + area[3]) / 2

    # frame buffer on the west edge from the south edge up, pins east
    frame, frame_orientation, _ = boxes["u_frame_buffer"]
    report.check(frame_orientation == FACING_EAST, f"frame buffer mirrored, pins east ({frame_orientation})")
    report.check(near(frame[0], core[0]) and near(frame[1], core[1]),
                 f"frame buffer on the west edge from the south edge up ({frame[0]:.2f}, {frame[1]:.2f})")

    # center pairs: the west band from the frame buffer's pin edge, north pair pins west, south pair pins east
    centre = ("u_exponent_ram", "u_pointer_ram", "u_table_ram", "u_fft_bank[0]", "u_fft_bank[1]")
    column_left = min(box(instance)[0] for instance in centre)
    column_right = max(box(instance)[2] for instance in centre)
    west_band = column_left - halo - (frame[2] + halo)
    frame_inputs = inputs.get(SQUARE_MACROS["u_frame_buffer"], 0)
    report.check(near(west_band, float(config["WEST_BAND"])),
                 f"west band {west_band:.2f} um wide from the halo of the frame buffer's pin edge ({frame_inputs} "
                 f"inputs; WEST_BAND {config['WEST_BAND']})")
    report.check(column_left < (design.die[0] + design.die[2]) / 2 < column_right,
                 f"center pairs around the middle ({column_left:.2f} to {column_right:.2f} um)")
    for instance in ("u_exponent_ram", "u_pointer_ram"):
        orientation = boxes[instance][1]
        report.check(orientation == FACING_WEST, f"{instance} pins west ({orientation})")
        report.check(box(instance)[1] >= middle_y and box(instance)[3] <= clock_root_bottom - halo + 0.1,
                     f"{instance} in the north half, below the clock root area")
    for instance in ("u_table_ram", "u_fft_bank[0]", "u_fft_bank[1]"):
        orientation = boxes[instance][1]
        report.check(orientation == FACING_EAST, f"{instance} mirrored, pins east ({orientation})")
        report.check(box(instance)[3] <= middle_y, f"{instance} in the south half")
    banks = sorted((box("u_fft_bank[0]"), box("u_fft_bank[1]")), key=lambda area: area[1])
    report.check(near(banks[0][0], banks[1][0]) and banks[1][1] - banks[0][3] >= 2 * halo - 0.001
                 and near(banks[0][1], core[1]) and near(box("u_table_ram")[1], core[1]),
                 f"fft banks stacked a halo pair apart ({banks[1][1] - banks[0][3]:.2f} um), "
                 "table ram and banks from the south edge up")

    # side-by-side pairs: the column with fewer signal inputs stands inside, where its pins face the other's back,
    # and the gap is both halos and at least PAIR_ROWS of rows
    pair_rows = float(config["PAIR_ROWS"])
    for label, first, second, pins in (("north pair", ["u_exponent_ram"], ["u_pointer_ram"], "west"),
                                       ("south pair", ["u_table_ram"], ["u_fft_bank[0]", "u_fft_bank[1]"], "east")):
        columns = sorted((first, second), key=lambda column: span([box(instance) for instance in column])[0])
        west, east = columns
        inside, outside = (west, east) if pins == "east" else (east, west)
        count = lambda column: sum(inputs.get(SQUARE_MACROS[instance], 0) for instance in column)
        names = lambda column: "+".join(column)
        west_span, east_span = span([box(instance) for instance in west]), span([box(instance) for instance in east])
        beside = west_span[1] < east_span[3] and east_span[1] < west_span[3]
        report.check(beside and count(inside) < count(outside),
                     f"{label} order: pins {pins}, inside ({'west' if inside is west else 'east'}) column "
                     f"{names(inside)} with {count(inside)} inputs, outside {names(outside)} with {count(outside)}")
        gap = east_span[0] - west_span[2]
        # sites inside the gap, in the row that has the fewest, over the height that both columns share
        sites = {}
        for x, y, width in design.rows:
            if max(west_span[1], east_span[1]) <= y < min(west_span[3], east_span[3]):
                sites[y] = sites.get(y, 0.0) + max(0.0, min(x + width, east_span[0]) - max(x, west_span[2]))
        rows = min(sites.values()) if sites else 0.0
        report.check(gap - 2 * halo >= pair_rows - 0.001 and rows > 0,
                     f"{label} gap {gap:.2f} um: two halos and {gap - 2 * halo:.2f} um for rows "
                     f"(PAIR_ROWS {config['PAIR_ROWS']}), {rows:.2f} um of sites a row")

    # delay lines staggered in the east band: the northern one on the east edge, the southern one a column further
    # west with the output band between its halo and the east edge
    delay_boxes = [box("u_delay_line[0]"), box("u_delay_line[1]")]
    north, south = sorted(delay_boxes, key=lambda area: -centre_y(area))
    for instance in ("u_delay_line[0]", "u_delay_line[1]"):
        orientation = boxes[instance][1]
        report.check(orientation == FACING_WEST, f"{instance} pins west ({orientation})")
    report.check(near(north[2], core[2]) and near(north[3], core[3]) and centre_y(north) >= middle_y,
                 f"northern delay line on the east edge in the north half ({north[0]:.2f}, {north[1]:.2f})")
    output_band = core[2] - south[2] - halo
    report.check(near(south[1], core[1]) and centre_y(south) < middle_y and south[2] + 2 * halo <= north[0] + 0.001,
                 f"delay lines staggered: the southern one a column further west ({south[0]:.2f}, {south[1]:.2f})")
    report.check(near(output_band, float(config["OUTPUT_BAND"])),
                 f"output band {output_band:.2f} um from the southern delay line's halo to the east edge "
                 f"(OUTPUT_BAND {config['OUTPUT_BAND']})")
    east_band = south[0] - halo - (column_right + halo)
    report.check(east_band > 0, f"east band {east_band:.2f} um wide south, {north[0] - halo - (column_right + halo):.2f} "
                 "um north")
    for instance, (_, _, status) in boxes.items():
        report.check(status in ("FIXED", "FIRM"), f"{instance} fixed ({status})")

    # keep-outs: halos free of cells, macros a halo pair apart, the clock root area over the center pairs
    macro_boxes = [area for area, _, _ in boxes.values()]
    clock_root = (column_left, clock_root_bottom, column_right, core[3])
    check_keepouts(report, design, boxes, SQUARE_MACROS.values(), halo, clock_root, 2 * halo - 0.001, "a halo pair")

    # utilization per band: the west band between the frame buffer's halo and the center pairs, and the region east
    # of the center pairs up to the delay lines, the southern one below its top halo and the northern one above
    split = south[3] + halo
    bands = {
        "west band": [(frame[2] + halo, core[1], column_left - halo, core[3])],
        "east region": [(column_right + halo, core[1], south[0] - halo, split),
                        (column_right + halo, split, north[0] - halo, core[3])],
    }
    for band, rectangles in bands.items():
        utilization = band_utilization(design, rectangles, macro_boxes, SQUARE_MACROS.values(), halo)
        report.check(utilization <= BAND_UTILIZATION_MAX,
                     f"{band} utilization {100 * utilization:.1f}% (at most {100 * BAND_UTILIZATION_MAX:.0f}%)")

    # starting utilization on release 1.0's basis
    synth = Path(arguments.synth) if arguments.synth else Path(arguments.def_file).absolute().parent.parent / "synth.v"
    if not synth.exists():
        report.check(False, f"starting utilization: no synthesized netlist {synth}")
    else:
        masters = read_netlist(synth)
        # the Liberty lists in the platform's order, read until every master has its area
        libraries = [path for name, paths in platform.items() if name.endswith("libs") for path in paths
                     if re.search(r"\.lib(\.gz)?$", path)]
        areas = read_areas(libraries, set(masters))
        unknown = sorted(master for master in masters if master not in areas)
        macro_area = sum(areas.get(master, 0.0) * count for master, count in masters.items()
                         if master in SQUARE_MACROS.values())
        cell_area = sum(areas.get(master, 0.0) * count for master, count in masters.items()
                        if master not in SQUARE_MACROS.values() and not PHYSICAL_ONLY.match(master))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = (cell_area + macro_area) / core_area
        report.check(not unknown and macro_area > 0 and utilization <= STARTING_UTILIZATION_MAX,
                     f"starting utilization {100 * utilization:.1f}% on release 1.0's basis, at most "
                     f"{100 * STARTING_UTILIZATION_MAX:.0f}%: {cell_area:,.1f} um2 of cells and {macro_area:,.1f} um2 of "
                     f"macros (Liberty) over {core_area:,.1f} um2 of core"
                     + (f" ({len(unknown)} cells without an area, {unknown[0]})" if unknown else ""))

    # pin sides: clocks and resets at the north center, the input stream above the frame buffer, the output stream
    # in the south half beside the southern delay line, scan between the frame buffer and the table ram's column
    die_width = design.die[2] - design.die[0]
    groups = [
        ("clocks and resets", ("core_clk", "core_rst_n", "transport_clk", "transport_rst_n"), "north",
         lambda pin: abs(pin["x"] - die_width / 2) <= 0.1 * die_width),
        ("input stream", ("s_axis_",), "west", lambda pin: pin["y"] >= frame[3] + halo),
        ("output stream", ("m_axis_",), "east",
         lambda pin: south[1] <= pin["y"] <= min(south[3], north[1] - halo) and pin["y"] < middle_y),
        ("scan", ("scan_",), "south",
         lambda pin: frame[2] + halo <= pin["x"] <= box("u_table_ram")[0] - halo),
    ]
    check_pins(report, design, groups)

    # routing layers
    check_layers(report, design, config, arguments.limits)

    # scan chains
    check_scan(report, design, config, arguments.spares)


if __name__ == "__main__":
    main()
