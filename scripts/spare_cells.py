#!/usr/bin/env python3

import argparse
import gzip
import re
import shlex
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

REACH_MAX_UM = 20.0
FLOPS_PER_GATE_MIN = 6

# release 1.x: unit clock gates only. The square-slot derivative (release 3.0) also hangs spare flops on the
# ungated core branch and the transport tree, takes a larger share for its control pools, wants a flop of each
# register's own branch within reach, and ten core flops within reach of the frame store's row write and slot select
PLANS = {
    "release": {"cell_share": 3.0, "area_share": 2.0, "ports": (), "branch_reach": False, "fix_areas": ()},
    "square": {"cell_share": 6.0, "area_share": 4.0, "ports": ("core_clk", "transport_clk"), "branch_reach": True,
               "fix_areas": (("gather control", "core_clk", 10,
                              re.compile(r"^u_frame_store\.(write_valid|write_address|write_slot|read_slot)\b")),)},
}

# kind, master and count of one cluster, as flow/spares.tcl builds it
CLUSTER = {
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "inv": ("INVx1_ASAP7_75t_R", 4),
    "ao32": ("AO32x1_ASAP7_75t_R", 3),
    "ao21": ("AO21x1_ASAP7_75t_R", 1),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1),
    "and2": ("AND2x2_ASAP7_75t_R", 1),
    "nand2": ("NAND2x1_ASAP7_75t_R", 1),
    "nor2": ("NOR2x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
}
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
TIE_KINDS = {"tielo": TIE_LOW, "tiehi": TIE_HIGH}

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
UNIT_GATE = re.compile(r"^u_gate_(.+?)(?:\.u_gate)?\.u_icg$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|CLK)")
SWAPPED = {"E", "W", "FE", "FW"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
PORT = re.compile(r"^\s*-\s+(\S+)([^;]*);", re.M)
NET = re.compile(r"^\s*-\s+(\S+)([^;]*);", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

MAP_COLUMNS = ["Cluster", "X (um)", "Y (um)", "Clock gate of each spare flop"]
BRANCH_COLUMNS = ["Cluster", "X (um)", "Y (um)", "Clock branch of each spare flop"]
MAP_USED = "Used"
MAP_ROW = re.compile(r"^   \* - ?(.*)$")
MAP_CELL = re.compile(r"^     - ?(.*)$")
MAP_FLOP = re.compile(r"^``(spare_\d+_flop_\d+)`` (\S+)$")
MAP_SPARE = re.compile(r"^``(spare_\d+_[a-z0-9]+_\d+)``$")
MAP_POSITION = re.compile(r"^-?\d+(\.\d+)?$")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_platform(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"platform {path}: {error.strerror}")
    files = {}
    for name in ("cell_lefs", "macro_lefs", "slow_libs"):
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            raise InputError(f"platform {path} sets no {name}")
        files[name] = match.group(1).strip("{}").split()
    return files


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE" and len(words) > 1:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def signal_pins(master):
    return {name: pin["direction"] for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def read_registers(libraries):
    registers = set()
    sequential = [library for library in libraries if "SEQ" in Path(library).name]
    if not sequential:
        raise InputError("no SEQ library among slow_libs")
    for library in sequential:
        opener = gzip.open if library.endswith(".gz") else open
        try:
            with opener(library, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"Liberty {library}: {error}")
        for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M):
            if not name.startswith("ICG"):
                registers.add(name)
    if not registers:
        raise InputError("no register cell in the SEQ libraries")
    return registers


def place_text(value):
    return f"{value:.1f}" if value is not None else "unplaced"


def read_reference(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"reference {path}: {getattr(error, 'strerror', None) or error}")

    # rows of the list-table, each with the number of its first line
    rows = []
    state = "before"
    for number, line in enumerate(lines, 1):
        where = f"reference {path} line {number}"
        if not line.strip():
            continue
        if state == "before":
            if line.rstrip() == ".. list-table::":
                state = "options"
            elif not line.startswith(".. "):
                raise InputError(f"{where}: '{line}' is neither a comment nor the list-table")
            continue
        if state == "options" and line.startswith("   :"):
            if line.split() != [":header-rows:", "1"]:
                raise InputError(f"{where}: '{line.strip()}', only :header-rows: 1 is expected")
            state = "header"
            continue
        if state == "options":
            raise InputError(f"{where}: the list-table has no :header-rows: 1")
        row = MAP_ROW.match(line)
        cell = MAP_CELL.match(line)
        if row:
            rows.append((number, [row.group(1).strip()]))
        elif cell and rows:
            rows[-1][1].append(cell.group(1).strip())
        else:
            raise InputError(f"{where}: '{line}' is not a row or cell of the list-table")
    if not rows:
        raise InputError(f"reference {path}: no list-table rows")

    header = rows[0][1]
    if header not in (MAP_COLUMNS, MAP_COLUMNS + [MAP_USED], BRANCH_COLUMNS, BRANCH_COLUMNS + [MAP_USED]):
        raise InputError(f"reference {path} line {rows[0][0]}: columns {header}, {MAP_COLUMNS} expected "
                         f"with or without {MAP_USED}")
    reference = {}
    for number, cells in rows[1:]:
        where = f"reference {path} line {number}"
        if len(cells) != len(header):
            raise InputError(f"{where}: {len(cells)} cells, the header has {len(header)}")
        if not re.fullmatch(r"[0-9]+", cells[0]):
            raise InputError(f"{where}: cluster '{cells[0]}' is not a number")
        cluster = int(cells[0])
        if cluster in reference:
            raise InputError(f"{where}: cluster {cluster} is listed twice")
        position = []
        for value in cells[1:3]:
            if value != "unplaced" and not MAP_POSITION.match(value):
                raise InputError(f"{where}: position '{value}' is not a number")
            position.append(value if value == "unplaced" else place_text(float(value)))
        gates = {}
        if cells[3] != "none":
            for entry in cells[3].split(", "):
                match = MAP_FLOP.match(entry)
                if not match or match.group(1) in gates:
                    raise InputError(f"{where}: '{entry}' is not a spare flop and its gate")
                gates[match.group(1)] = match.group(2)
        used = None
        if len(header) > len(MAP_COLUMNS):
            used = set()
            for entry in cells[4].split(", ") if cells[4] else []:
                match = MAP_SPARE.match(entry)
                if not match:
                    raise InputError(f"{where}: '{entry}' is not a spare name")
                used.add(match.group(1))
        reference[cluster] = {"position": tuple(position), "gates": gates, "used": used}
    if not reference:
        raise InputError(f"reference {path}: no cluster rows")
    return reference


def section(text, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise InputError(f"no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise InputError(f"{name} section has no end")
    return int(start.group(1)), text[start.end():end]


class Design:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        if not re.search(r"^END DESIGN", text, re.M):
            raise InputError(f"{path} ends before END DESIGN")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise InputError("no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))

        # components
        declared, body = section(text, "COMPONENTS")
        self.components = {}
        for match in COMPONENT.finditer(body):
            name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
            place = PLACEMENT.search(rest)
            component = {"master": master, "status": place.group(1) if place else "UNPLACED"}
            if place and place.group(1) in ("PLACED", "FIXED", "COVER") and place.group(2) is None:
                raise InputError(f"component {name} is {place.group(1)} without a location")
            if place and place.group(2) is not None:
                component["origin"] = (int(place.group(2)), int(place.group(3)))
                component["orientation"] = place.group(4)
            self.components[name] = component
        if not (declared == len(self.components) == body.count(";")):
            raise InputError(f"COMPONENTS declares {declared}, parsed {len(self.components)} "
                             f"of {body.count(';')} statements")

        # ports
        declared, body = section(text, "PINS")
        self.ports = {}
        for match in PORT.finditer(body):
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", match.group(2))
            self.ports[plain(match.group(1))] = direction.group(1) if direction else None
        if declared != len(self.ports):
            raise InputError(f"PINS declares {declared}, parsed {len(self.ports)}")

        # nets, connections only, routing dropped
        declared, body = section(text, "NETS")
        self.nets = {}
        self.net_of = {}
        self.doubled = []
        for match in NET.finditer(body):
            name = plain(match.group(1))
            head = match.group(2).split("+", 1)[0]
            connections = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
            self.nets[name] = connections
            for connection in connections:
                if connection in self.net_of:
                    self.doubled.append((connection, self.net_of[connection], name))
                self.net_of[connection] = name
        if not (declared == len(self.nets) == body.count(";")):
            raise InputError(f"NETS declares {declared}, parsed {len(self.nets)} of {body.count(';')} statements")


def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in SWAPPED:
        width, height = height, width
    x, y = component["origin"]
    return x / units + width / 2, y / units + height / 2


def unit_name(gate):
    match = UNIT_GATE.match(gate)
    return match.group(1) if match else gate


class Checker:
    def __init__(self, design, masters, standard, registers, plan):
        self.design = design
        self.masters = masters
        self.standard = standard
        self.registers = registers
        self.plan = plan
        self.problems = []

    def problem(self, text):
        self.problems.append(text)

    def pins(self, instance):
        return signal_pins(self.masters[self.design.components[instance]["master"]])

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design.ports.get(pin)
        component = self.design.components.get(instance)
        if component is None or component["master"] not in self.masters:
            return None
        return self.pins(instance).get(pin)

    # connections that name no pin of the cell, and pins on two nets
    def check_netlist(self):
        unknown = Counter()
        examples = []
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    known = pin in self.design.ports
                else:
                    component = self.design.components.get(instance)
                    known = (component is not None and component["master"] in self.masters
                             and pin in self.pins(instance))
                if not known:
                    unknown[net] += 1
                    if len(examples) < 5:
                        examples.append(f"{instance} {pin} on {net}")
        if unknown:
            self.problem(f"unexpected pin: {sum(unknown.values())} connections on {len(unknown)} nets name no "
                         f"pin of their cell or port, for example {', '.join(examples)}")
        for (instance, pin), first, second in self.design.doubled[:5]:
            self.problem(f"unexpected pin: {instance} {pin} is on both {first} and {second}")
        if len(self.design.doubled) > 5:
            self.problem(f"unexpected pin: {len(self.design.doubled)} pins are on more than one net")

    def collect_spares(self):
        self.spares = {}
        self.clusters = defaultdict(lambda: defaultdict(set))
        missing_masters = Counter()
        for name, component in self.design.components.items():
            if component["master"] not in self.masters:
                missing_masters[component["master"]] += 1
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if not match:
                self.problem(f"{name}: not a spare name (spare_<cluster>_<kind>_<index>)")
                continue
            cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
            expected = CLUSTER[kind][0] if kind in CLUSTER else TIE_KINDS.get(kind)
            if expected is None:
                self.problem(f"{name}: unknown spare kind {kind}")
                continue
            if component["master"] != expected:
                self.problem(f"{name}: {component['master']}, {expected} expected")
            self.spares[name] = (cluster, kind)
            self.clusters[cluster][kind].add(index)
        for master, count in sorted(missing_masters.items()):
            self.problem(f"master {master} of {count} components is in no LEF")
        if not self.spares:
            self.problem("no spare cells")

    def check_content(self):
        numbers = sorted(self.clusters)
        if numbers:
            absent = sorted(set(range(numbers[-1] + 1)) - set(numbers))
            for cluster in absent:
                self.problem(f"cluster {cluster} missing, clusters are numbered 0 to {numbers[-1]}")
        wanted = {kind: count for kind, (_, count) in CLUSTER.items()}
        wanted["tiehi"] = 1
        for cluster in numbers:
            kinds = self.clusters[cluster]
            for kind, count in wanted.items():
                if kinds.get(kind, set()) != set(range(count)):
                    self.problem(f"cluster {cluster}: {kind} {sorted(kinds.get(kind, set()))}, "
                                 f"indices 0 to {count - 1} expected")
            ties = kinds.get("tielo", set())
            if not ties or ties != set(range(len(ties))):
                self.problem(f"cluster {cluster}: tielo {sorted(ties)}, indices 0 to n-1 and at least one expected")

    def place(self):
        self.centres = {}
        unplaced = Counter()
        for name, component in self.design.components.items():
            spare = name in self.spares
            register = component["master"] in self.registers and not spare
            if not (spare or register):
                continue
            if component["status"] not in ("PLACED", "FIXED") or "origin" not in component \
                    or self.masters.get(component["master"], {}).get("size") is None:
                unplaced["spare" if spare else "register"] += 1
                if spare:
                    self.problem(f"{name} is not placed ({component['status']})")
                continue
            self.centres[name] = centre(component, self.masters, self.design.units)
        if unplaced["register"]:
            self.problem(f"{unplaced['register']} registers are not placed, so their reach is not measured")

        self.spreads = {}
        for cluster in self.clusters:
            members = [self.centres[name] for name, (number, _) in self.spares.items()
                       if number == cluster and name in self.centres]
            if not members:
                continue
            mean_x = sum(x for x, _ in members) / len(members)
            mean_y = sum(y for _, y in members) / len(members)
            spread = max(abs(x - mean_x) + abs(y - mean_y) for x, y in members)
            self.spreads[cluster] = (mean_x, mean_y, spread)

    def share(self):
        cells = spares = 0
        area = spare_area = 0.0
        for name, component in self.design.components.items():
            master = component["master"]
            if master not in self.standard or PHYSICAL_ONLY.match(master):
                continue
            width, height = self.masters[master]["size"]
            cells += 1
            area += width * height
            if name in self.spares:
                spares += 1
                spare_area += width * height
        self.cell_share = (spares, cells)
        self.area_share = (spare_area, area)
        if cells == 0:
            self.problem("no standard cells")
            return
        if 100.0 * spares / cells > self.plan["cell_share"]:
            self.problem(f"cell share {100.0 * spares / cells:.2f}% above {self.plan['cell_share']}% "
                         f"({spares} of {cells})")
        if 100.0 * spare_area / area > self.plan["area_share"]:
            self.problem(f"area share {100.0 * spare_area / area:.2f}% above {self.plan['area_share']}% "
                         f"({spare_area:.1f} of {area:.1f} um2)")

    def nearest(self, kind, free):
        sites = numpy.array([self.centres[name] for name, (_, spare_kind) in self.spares.items()
                             if spare_kind == kind and name in self.centres and not (free and name in self.used)])
        if len(sites) == 0:
            return None
        nearest = numpy.empty(len(self.register_sites))
        for start in range(0, len(self.register_sites), 4096):
            block = self.register_sites[start:start + 4096]
            distance = (numpy.abs(block[:, None, 0] - sites[None, :, 0])
                        + numpy.abs(block[:, None, 1] - sites[None, :, 1]))
            nearest[start:start + 4096] = distance.min(axis=1)
        worst = int(nearest.argmax())
        return len(sites), float(nearest[worst]), self.register_names[worst], int((nearest > REACH_MAX_UM).sum())

    def reach(self):
        self.reaches = {}
        self.register_names = [name for name in self.centres if name not in self.spares]
        if not self.register_names:
            self.problem("no placed register outside the spares, so reach cannot be measured")
            return
        self.register_sites = numpy.array([self.centres[name] for name in self.register_names])
        for kind in CLUSTER:
            reach = self.nearest(kind, free=False)
            if reach is None:
                self.problem(f"reach {kind}: no placed spare {kind}")
                continue
            self.reaches[kind] = reach
            count, worst, register, over = reach
            if over:
                self.problem(f"reach {kind}: {over} registers beyond {REACH_MAX_UM} um, worst {register} "
                             f"at {worst:.1f} um")
        self.register_count = len(self.register_names)

    # what the spares left after an ECO still reach, judged only when asked
    def free_reach(self, judge):
        self.free_reaches = {}
        if not self.register_names:
            return
        for kind in CLUSTER:
            reach = self.nearest(kind, free=True)
            self.free_reaches[kind] = reach
            if reach is None:
                if judge:
                    self.problem(f"free reach {kind}: no free spare {kind} left")
                continue
            count, worst, register, over = reach
            if judge and over:
                self.problem(f"free reach {kind}: {over} registers beyond {REACH_MAX_UM} um of a free spare, "
                             f"worst {register} at {worst:.1f} um")

    def known(self, name):
        component = self.design.components.get(name)
        return component is not None and component["master"] in self.masters

    def loads(self, net, source):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if (instance, pin) != source
                and self.direction(instance, pin) == ("OUTPUT" if instance == "PIN" else "INPUT")]

    # a spare is used once an input leaves the tie nets or its output drives a load
    def classify(self):
        self.tie_nets = {}
        for name, (cluster, kind) in self.spares.items():
            if kind in TIE_KINDS:
                net = self.design.net_of.get((name, "L" if kind == "tielo" else "H"))
                if net is not None:
                    self.tie_nets[net] = cluster
        self.used = {}
        for name, (cluster, kind) in sorted(self.spares.items()):
            if kind == "tielo" or not self.known(name):
                continue
            reasons = []
            for pin, direction in sorted(self.pins(name).items()):
                net = self.design.net_of.get((name, pin))
                if net is None or (kind == "flop" and pin == "CLK"):
                    continue
                if direction == "INPUT" and net not in self.tie_nets:
                    reasons.append(f"{pin} on {net}")
                elif direction == "OUTPUT" and self.loads(net, (name, pin)):
                    count = len(self.loads(net, (name, pin)))
                    reasons.append(f"{pin} drives {count} {'load' if count == 1 else 'loads'} on {net}")
            if reasons:
                self.used[name] = reasons

    def ties(self):
        low_net = {}
        for name, (cluster, kind) in self.spares.items():
            if kind != "tielo":
                continue
            net = self.design.net_of.get((name, "L"))
            if net is None:
                self.problem(f"{name} L drives no net")
                continue
            low_net[net] = cluster
            for instance, pin in self.design.nets[net]:
                if (instance, pin) == (name, "L"):
                    continue
                owner = self.spares.get(instance)
                clock = owner and owner[1] == "flop" and pin == "CLK"
                if owner is None or owner[0] != cluster or owner[1] in TIE_KINDS or clock \
                        or self.direction(instance, pin) != "INPUT":
                    self.problem(f"tie net {net} of cluster {cluster} also holds {instance} {pin}")

        # a free spare stays tied to its own cluster with its output open. A used one needs every input on a
        # driven net and must be the only driver of a net with loads.
        for name, (cluster, kind) in sorted(self.spares.items()):
            if not self.known(name):
                continue
            used = name in self.used
            inputs = tied = 0
            for pin, direction in sorted(self.pins(name).items()):
                net = self.design.net_of.get((name, pin))
                if kind == "tielo" and pin == "L":
                    continue
                if kind == "flop" and pin == "CLK":
                    continue
                if direction == "INPUT" and used:
                    inputs += 1
                    if net is None:
                        self.problem(f"{name} {pin} floats on a used spare")
                    elif not self.drivers(net):
                        self.problem(f"{name} {pin} floats on a used spare, net {net} has no driver")
                    tied += net in self.tie_nets
                elif direction == "INPUT":
                    if net is None:
                        self.problem(f"{name} {pin} floats, not tied low")
                    elif low_net.get(net) != cluster:
                        self.problem(f"{name} {pin} on net {net}, not tied to a TIELO of cluster {cluster}")
                elif direction == "OUTPUT" and used:
                    drivers = self.drivers(net) if net is not None else []
                    if net is None or not self.loads(net, (name, pin)):
                        self.problem(f"{name} {pin} drives no load on a used spare ({', '.join(self.used[name])})")
                    elif len(drivers) > 1:
                        self.problem(f"{name} {pin} on net {net} with {len(drivers)} drivers")
                elif direction == "OUTPUT":
                    others = [connection for connection in self.design.nets.get(net, [])
                              if connection != (name, pin)]
                    if others:
                        self.problem(f"{name} {pin} not open, on net {net} with {len(others)} other pins")
                else:
                    self.problem(f"unexpected pin: {name} {pin} has direction {direction}")
            if used and inputs and tied == inputs:
                self.problem(f"{name} is used with every input tied, so its output is constant")

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if self.direction(instance, pin) == ("INPUT" if instance == "PIN" else "OUTPUT")]

    # back from a flop's clock pin through repeaters to the gate that drives it, or to a port of the plan's
    # branches; a register behind another clock gate belongs to the branch of that gate's clock
    def trace(self, flop, through=False):
        net = self.design.net_of.get((flop, "CLK"))
        seen = set()
        while True:
            if net is None:
                return None, "no net"
            if net in seen:
                return None, f"a loop at net {net}"
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, f"net {net} with {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                if pin in self.plan["ports"]:
                    return pin, None
                return None, f"port {pin}"
            master = self.design.components[instance]["master"]
            if master.startswith("ICG") and UNIT_GATE.match(instance) and pin == "GCLK":
                return instance, None
            if through and master.startswith("ICG") and pin == "GCLK":
                net = self.design.net_of.get((instance, "CLK"))
                continue
            if not REPEATER.match(master):
                return None, f"{instance} {pin} ({master})"
            inputs = [name for name, direction in self.pins(instance).items() if direction == "INPUT"]
            if len(inputs) != 1:
                return None, f"{instance} ({master}) with {len(inputs)} inputs"
            net = self.design.net_of.get((instance, inputs[0]))

    def clocks(self):
        self.gates = defaultdict(set)
        self.flop_gates = defaultdict(dict)
        for name, (cluster, kind) in sorted(self.spares.items()):
            if kind != "flop" or name not in self.design.components:
                continue
            gate, reason = self.trace(name)
            if gate is None:
                branches = " or a port of the branches " + " ".join(self.plan["ports"]) if self.plan["ports"] else ""
                self.problem(f"{name} CLK reaches {reason}, not a unit clock gate{branches}")
            else:
                self.gates[cluster].add(gate)
                self.flop_gates[cluster][name] = gate

        # every unit gate of the design needs spare flops of its own
        self.flops_per_gate = {name: 0 for name in self.design.components if UNIT_GATE.match(name)}
        if not self.flops_per_gate:
            self.problem("no unit clock gate u_gate_*.u_icg in the design")
        for port in self.plan["ports"]:
            if port not in self.design.ports:
                self.problem(f"no port {port} in the design")
            self.flops_per_gate[port] = 0
        for flops in self.flop_gates.values():
            for gate in flops.values():
                self.flops_per_gate[gate] = self.flops_per_gate.get(gate, 0) + 1
        for gate, count in sorted(self.flops_per_gate.items()):
            if count < FLOPS_PER_GATE_MIN:
                self.problem(f"gate {unit_name(gate)}: {count} spare flops, at least {FLOPS_PER_GATE_MIN} expected")

    # a spare flop of each register's own branch within reach, and the flops that the fix areas need
    def branches(self):
        self.branch_reaches = {}
        self.fix_counts = []
        if not self.plan["branch_reach"] or not self.register_names:
            return
        branch_of = {}
        untraced = Counter()
        for name in self.register_names:
            branch, reason = self.trace(name, through=True)
            if branch is None:
                untraced[reason] += 1
            else:
                branch_of[name] = branch
        for reason, count in sorted(untraced.items()):
            self.problem(f"{count} registers reach {reason} from their clock pin, so their branch is not known")
        flops = defaultdict(list)
        for cluster in self.flop_gates.values():
            for name, branch in cluster.items():
                if name in self.centres:
                    flops[branch].append(self.centres[name])
        registers = defaultdict(list)
        for name, branch in branch_of.items():
            registers[branch].append(name)
        for branch, names in sorted(registers.items()):
            if not flops[branch]:
                self.problem(f"branch {unit_name(branch)}: no spare flop for its {len(names)} registers")
                continue
            sites = numpy.array(flops[branch])
            points = numpy.array([self.centres[name] for name in names])
            distance = (numpy.abs(points[:, None, 0] - sites[None, :, 0])
                        + numpy.abs(points[:, None, 1] - sites[None, :, 1])).min(axis=1)
            worst = int(distance.argmax())
            over = int((distance > REACH_MAX_UM).sum())
            self.branch_reaches[branch] = (len(names), len(sites), float(distance[worst]), names[worst], over)
            if over:
                self.problem(f"branch {unit_name(branch)}: {over} registers beyond {REACH_MAX_UM} um of a spare flop "
                             f"of their branch, worst {names[worst]} at {distance[worst]:.1f} um")
        for label, branch, wanted, pattern in self.plan["fix_areas"]:
            points = [self.centres[name] for name in self.register_names if pattern.match(name)]
            if not points:
                self.problem(f"fix area {label}: no register of the area in the design")
                continue
            close = sum(1 for site in flops[branch]
                        if min(abs(site[0] - x) + abs(site[1] - y) for x, y in points) <= REACH_MAX_UM)
            self.fix_counts.append((label, branch, len(points), close, wanted))
            if close < wanted:
                self.problem(f"fix area {label}: {close} spare flops of {branch} within {REACH_MAX_UM} um of its "
                             f"{len(points)} registers, at least {wanted} expected")

    def position(self, cluster):
        x, y, _ = self.spreads.get(cluster, (None, None, None))
        return place_text(x), place_text(y)

    def used_in(self, cluster):
        return {name for name in self.used if self.spares[name][0] == cluster}

    # clusters as listed in a committed map, compared at the 0.1 um that the map prints
    def compare(self, reference, path):
        counts = Counter()
        for cluster, row in sorted(reference.items()):
            listed = "({}, {}) um".format(*row["position"])
            if cluster not in self.clusters:
                self.problem(f"reference: cluster {cluster} of {path} at {listed} is not in the layout")
                counts["lost"] += 1
                continue
            if self.position(cluster) != row["position"]:
                self.problem("reference: cluster {} moved, at ({}, {}) um in the layout and {} in {}".format(
                    cluster, *self.position(cluster), listed, path))
                counts["moved"] += 1
            gates = {name: unit_name(gate) for name, gate in self.flop_gates.get(cluster, {}).items()}
            for flop in sorted(set(gates) | set(row["gates"])):
                counts["flops"] += 1
                if gates.get(flop) != row["gates"].get(flop):
                    self.problem(f"reference: {flop} on gate {gates.get(flop, 'none')}, "
                                 f"{row['gates'].get(flop, 'none')} in {path}")
                    counts["gates"] += 1
            if row["used"] is not None:
                used = self.used_in(cluster)
                for name in sorted(used ^ row["used"]):
                    state = ("used", "free") if name in used else ("free", "used")
                    self.problem(f"reference: {name} {state[0]} in the layout, {state[1]} in {path}")
                    counts["used"] += 1
        for cluster in sorted(set(self.clusters) - set(reference)):
            self.problem("reference: cluster {} at ({}, {}) um in the layout is not in {}".format(
                cluster, *self.position(cluster), path))
            counts["added"] += 1
        return counts


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def write_map(path, checker):
    columns = BRANCH_COLUMNS if checker.plan["ports"] else MAP_COLUMNS
    lines = [f".. generated by scripts/spare_cells.py, do not edit: {shlex.join(['python3'] + sys.argv)}", "",
             ".. list-table::", "   :header-rows: 1", "",
             f"   * - {columns[0]}", *(f"     - {column}" for column in columns[1:] + [MAP_USED])]
    for cluster in sorted(checker.clusters):
        x, y = checker.position(cluster)
        flops = checker.flop_gates.get(cluster, {})
        gates = ", ".join(f"``{name}`` {unit_name(gate)}" for name, gate in sorted(flops.items()))
        used = ", ".join(f"``{name}``" for name in sorted(checker.used_in(cluster)))
        lines += [f"   * - {cluster}", f"     - {x}", f"     - {y}", f"     - {gates if gates else 'none'}",
                  f"     - {used}".rstrip()]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--map", help="reStructuredText table of the clusters to write")
    parser.add_argument("--reference", help="committed cluster table, as --map writes it, that the layout must match")
    parser.add_argument("--plan", default="release", choices=sorted(PLANS),
                        help="release: the spares of releases 1.2 and 1.3; square: the square-slot derivative's")
    parser.add_argument("--free-reach", action="store_true",
                        help=f"fail when a register is beyond {REACH_MAX_UM} um of the free spares of a kind")
    arguments = parser.parse_args()

    try:
        files = read_platform(arguments.platform)
        cell_masters = read_lefs(files["cell_lefs"])
        masters = dict(read_lefs(files["macro_lefs"]))
        masters.update(cell_masters)
        registers = read_registers(files["slow_libs"])
        design = Design(arguments.def_file)
        reference = read_reference(arguments.reference) if arguments.reference else None
    except InputError as error:
        print(f"SPARE_CELLS FAIL cannot read: {error}")
        return 1

    checker = Checker(design, masters, set(cell_masters), registers, PLANS[arguments.plan])
    checker.check_netlist()
    checker.collect_spares()
    checker.check_content()
    checker.place()
    checker.share()
    checker.classify()
    checker.reach()
    checker.free_reach(arguments.free_reach)
    checker.ties()
    checker.clocks()
    checker.branches()
    compared = checker.compare(reference, arguments.reference) if reference is not None else None

    # reach per kind
    rows = []
    for kind in CLUSTER:
        if kind in checker.reaches:
            count, worst, register, over = checker.reaches[kind]
            rows.append([kind, count, f"{worst:.1f}", over, register])
    if rows:
        print(f"reach from {checker.register_count} registers to the nearest spare, limit {REACH_MAX_UM} um")
        table(rows, ["kind", "spares", "worst um", "over", "worst register"])
        print()

    # clusters per gate
    by_gate = defaultdict(list)
    for cluster in sorted(checker.clusters):
        for gate in checker.gates.get(cluster, set()):
            by_gate[gate].append(cluster)
    rows = []
    for gate, clusters in sorted(by_gate.items()):
        widest = max(clusters, key=lambda cluster: checker.spreads.get(cluster, (0, 0, -1))[2])
        spread = checker.spreads.get(widest, (0, 0, 0.0))[2]
        rows.append([unit_name(gate), checker.flops_per_gate.get(gate, 0), len(clusters),
                     f"{spread:.1f} (cluster {widest})", " ".join(str(cluster) for cluster in clusters)])
    if rows:
        print("spare flops and their clusters by unit clock gate, spread is the largest Manhattan distance of a "
              "member from the cluster centre")
        table(rows, ["gate", "flops", "clusters", "widest spread um", "clusters"])
        print()
    if checker.branch_reaches:
        rows = [[unit_name(branch), flops, count, f"{worst:.1f}", over, register]
                for branch, (count, flops, worst, register, over) in sorted(checker.branch_reaches.items())]
        print(f"reach from each register to the nearest spare flop of its own clock branch, limit {REACH_MAX_UM} um")
        table(rows, ["branch", "flops", "registers", "worst um", "over", "worst register"])
        print()
    for label, branch, count, close, wanted in checker.fix_counts:
        print(f"fix area {label}: {close} spare flops of {branch} within {REACH_MAX_UM} um of its {count} registers, "
              f"at least {wanted}")
    if checker.fix_counts:
        print()
    if checker.spreads:
        spreads = sorted(spread for _, _, spread in checker.spreads.values())
        print(f"cluster spread: median {spreads[len(spreads) // 2]:.1f} um, largest {spreads[-1]:.1f} um")
        print()

    # used and free spares
    kinds = Counter(kind for _, kind in checker.spares.values())
    used = Counter(checker.spares[name][1] for name in checker.used)
    rows = [[kind, kinds[kind], used[kind], kinds[kind] - used[kind]] for kind in [*CLUSTER, "tiehi"]]
    print("spares used and free by kind")
    table(rows, ["kind", "spares", "used", "free"])
    print()
    rows = []
    for gate in sorted(checker.flops_per_gate):
        flops = [name for cluster in checker.flop_gates.values() for name, flop_gate in cluster.items()
                 if flop_gate == gate]
        taken = sum(1 for name in flops if name in checker.used)
        rows.append([unit_name(gate), len(flops), taken, len(flops) - taken])
    if rows:
        print("spare flops used and free by unit clock gate")
        table(rows, ["gate", "flops", "used", "free"])
        print()
    for name, reasons in sorted(checker.used.items()):
        print(f"used {name}: {', '.join(reasons)}")
    if not checker.used:
        print("used spares: none")
    print()

    rows = []
    for kind in CLUSTER:
        if kind in checker.free_reaches:
            reach = checker.free_reaches[kind]
            count, worst, register, over = reach if reach else (0, None, "none left", checker.register_count)
            rows.append([kind, count, f"{worst:.1f}" if worst is not None else "-", over, register])
    if rows:
        judged = "judged" if arguments.free_reach else "reported only, judged with --free-reach"
        print(f"reach from {checker.register_count} registers to the nearest free spare, limit {REACH_MAX_UM} um, "
              f"{judged}")
        table(rows, ["kind", "free", "worst um", "over", "worst register"])
        print()

    if compared is not None:
        if any(row["used"] is not None for row in reference.values()):
            used_column = f"{compared['used']} used spares differ"
        else:
            used_column = "used spares not listed"
        print(f"reference {arguments.reference}: {len(reference)} clusters, {compared['lost']} lost, "
              f"{compared['moved']} moved, {compared['added']} added, {compared['flops']} flop gates compared, "
              f"{compared['gates']} differ, {used_column}")

    if arguments.map:
        write_map(arguments.map, checker)

    for text in checker.problems:
        print(text)

    spares = sum(1 for _, kind in checker.spares.values() if kind not in TIE_KINDS)
    ties = len(checker.spares) - spares
    count, cells = checker.cell_share
    spare_area, area = checker.area_share
    worst = max((reach[1] for reach in checker.reaches.values()), default=None)
    reach = f"worst reach {worst:.1f} um" if worst is not None else "reach not measured"
    exhausted = [kind for kind, free in checker.free_reaches.items() if free is None]
    if exhausted:
        reach += f", no free {' '.join(exhausted)} left"
    elif checker.free_reaches:
        reach += f", free spares {max(free[1] for free in checker.free_reaches.values()):.1f} um"
    gates = len(set().union(*checker.gates.values())) if checker.gates else 0
    fewest = min(checker.flops_per_gate.values(), default=0)
    if checker.plan["ports"]:
        branch_worst = max((item[2] for item in checker.branch_reaches.values()), default=None)
        branch_reach = f"{branch_worst:.1f} um" if branch_worst is not None else "not measured"
        groups = f"{len(checker.flops_per_gate)} branches, at least {fewest} flops a branch, " \
                 f"branch reach {branch_reach}"
    else:
        groups = f"{gates} gates, at least {fewest} flops a gate"
    verdict = "FAIL" if checker.problems else "PASS"
    print(f"SPARE_CELLS {verdict} {len(checker.clusters)} clusters, {spares} spares, {len(checker.used)} used, "
          f"{ties} ties, cells {100.0 * count / max(cells, 1):.2f}% ({count} of {cells}), "
          f"area {100.0 * spare_area / max(area, 1e-9):.2f}% ({spare_area:.1f} um2 of {area:.1f} um2), "
          f"{reach}, limit {REACH_MAX_UM} um, {groups}")
    return 1 if checker.problems else 0


if __name__ == "__main__":
    sys.exit(main())
