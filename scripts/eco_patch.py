#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import gzip
import json
import math
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 1 << 14


# liberty
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1'b0\b|\b0\b", "ZERO", text)
    text = re.sub(r"\b1'b1\b|\b1\b", "ONE", text)
    return compile(text, function, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                    cell.setdefault("direction", {})[pin] = None
                if cell is not None and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                    cell["sequential"] = True
                if cell is not None and re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["sequential"] = True
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match and pin is not None:
                    cell["direction"][pin] = match.group(1)
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        cell["code"] = {}
        for pin, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                cell["code"][pin] = expression(function)
    return cells


# netlists
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    statement = re.compile(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
    for item in body.split(";"):
        item = item.strip()
        if not item:
            continue
        keyword = item.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", item, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            left, right = item[len("assign"):].split("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        match = statement.match(item)
        if not match:
            raise SystemExit(f"eco_patch: unread statement in {path}: {item[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
                continue
            net = net_name(net)
            if net:
                pins[pin] = net
        instances[net_name(name)] = (master, pins)
    if assigns:
        raise SystemExit(f"eco_patch: {path} has assign statements, which this patch does not follow")
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in list(self.instances.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                del self.instances[name]
                continue
            if cell is None:
                raise SystemExit(f"eco_patch: no liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = cell["direction"].get(pin, cell["direction"].get(pin.split("[")[0]))
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def leaf_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return "port " + driver[1]
        name, pin = driver
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell["sequential"] or not cell["code"]:
            return f"{name}/{pin}"
        return None


def simulate(netlist, leaves, mask):
    values = {}
    constants = {"ZERO": 0, "ONE": mask}
    for net in netlist.driver:
        if net in values:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = netlist.leaf_key(top)
            if key is not None:
                values[top] = leaves(key)
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            missing = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and pins[input_pin] not in values]
            missing = [other for other in missing if other in netlist.driver]
            if missing:
                stack.extend(missing)
                if len(stack) > 4 * len(netlist.driver):
                    raise SystemExit("eco_patch: combinational loop")
                continue
            scope = dict(constants)
            for input_pin in cell["inputs"]:
                scope[input_pin] = values.get(pins.get(input_pin), 0)
            values[top] = eval(cell["code"][pin], {}, scope) & mask
            stack.pop()
    return values


def read_locations(def_path):
    locations = {}
    if not def_path:
        return locations
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco_patch: {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the distance to a reused net")
    parser.add_argument("--platform", required=True, help="generated platform.tcl, for the slow libraries")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="patch, as a Tcl dictionary")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", help="the patch again as JSON, for a mapping onto spare cells")
    parser.add_argument("--register-target", action="store_true",
                        help="a new register's cone reuses the routed nets nearest the registers on its clock")
    parser.add_argument("--rewire-depth", type=int, default=0,
                        help="levels of a changed input's routed logic searched for one pin to rewire instead")
    arguments = parser.parse_args()

    with open(arguments.platform) as handle:
        settings = dict(re.findall(r"^set (\w+) \{?([^}\n]*)\}?$", handle.read(), re.M))
    cells = read_liberty(settings["slow_libs"].split() + settings["macro_libs"].split())
    new = Netlist(arguments.new, cells)
    old = Netlist(arguments.old, cells)
    locations = read_locations(arguments.def_file)

    mask = (1 << PATTERN_BITS) - 1
    random_values = {}

    def leaves(key):
        if key not in random_values:
            random_values[key] = random.Random(f"{arguments.seed} {key}").getrandbits(PATTERN_BITS)
        return random_values[key]

    new_values = simulate(new, leaves, mask)
    old_values = simulate(old, leaves, mask)

    # registers and macros whose inputs differ, and registers that are new. functions are compared over random
    # register and port values, which can only suggest equality: the equivalence check of the patched layout proves it
    def data_inputs(netlist, name):
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        skip = {"CLK", "SE", "SI"}
        return {pin: net for pin, net in pins.items()
                if cell["direction"].get(pin, cell["direction"].get(pin.split("[")[0])) == "input" and pin not in skip}

    changed = []
    added = []
    for name, (master, pins) in sorted(new.instances.items()):
        cell = cells[master]
        if not (cell["sequential"] or not cell["code"]):
            continue
        if not cell["outputs"] and not cell["inputs"]:
            continue
        if name not in old.instances:
            if not cell["sequential"]:
                raise SystemExit(f"eco_patch: new macro {name} needs a floorplan change")
            added.append(name)
            continue
        for pin, net in data_inputs(new, name).items():
            old_net = old.instances[name][1].get(pin)
            if old_net is None or new_values.get(net, 0) != old_values.get(old_net, 0):
                changed.append((name, pin))
    removed = sorted(name for name in old.instances
                     if cells[old.instances[name][0]]["sequential"] and name not in new.instances
                     and re.search(r"\$_", name))
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if new_values.get(new.driver.get(port), 0) != old_values.get(old.driver.get(port), 0):
                raise SystemExit(f"eco_patch: output {port} is driven by other logic, which this patch does not follow")

    # the routed nets by function, clock nets left out; a cone stops at a routed net of the same function or its
    # complement, and is copied from the new netlist below that
    clock_nets = set()
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK", "clk"):
                clock_nets.add(net)
    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in clock_nets or value in (0, mask):
            continue
        if old.driver[net][0] == "port":
            continue
        by_value[value].append(net)

    def distance(net, target):
        driver = old.driver[net][0]
        if driver not in locations or target is None:
            return 0.0
        x, y = locations[driver]
        return math.hypot(x - target[0], y - target[1])

    instances = []
    reused = set()
    inverted = []
    realized = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def reference(net):
        return {"net_of": list(old.driver[net])} if old.driver[net][0] != "port" else {"port": net}

    def realize(net, target):
        if net in realized:
            return realized[net]
        key = new.leaf_key(net)
        if key is not None:
            driver = new.driver[net]
            if driver[0] == "port":
                result = {"port": driver[1]}
            elif driver[0] in old.instances and driver[0] not in added:
                result = {"net_of": list(driver)}
            else:
                result = {"new": f"{driver[0]}/{driver[1]}"}
            realized[net] = result
            return result
        value = new_values[net]
        matches = by_value.get(value)
        if matches:
            best = min(matches, key=lambda other: distance(other, target))
            reused.add(best)
            realized[net] = reference(best)
            return realized[net]
        complements = by_value.get(value ^ mask)
        if complements:
            best = min(complements, key=lambda other: distance(other, target))
            reused.add(best)
            output = fresh("net")
            instances.append({"name": fresh("inv"), "master": "INVx1_ASAP7_75t_R",
                              "pins": {"A": reference(best), "Y": {"new": output}}})
            inverted.append(best)
            realized[net] = {"new": output}
            return realized[net]
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        output = fresh("net")
        realized[net] = {"new": output}
        connections = {}
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                connections[other_pin] = {"new": output}
            elif other_pin in cells[master]["inputs"]:
                connections[other_pin] = realize(other_net, target)
        if len(cells[master]["outputs"]) > 1:
            raise SystemExit(f"eco_patch: the cone holds {master} ({name}), a cell of several outputs")
        instances.append({"name": fresh("cell"), "master": master, "pins": connections})
        return realized[net]

    # cells that a new net would take, down to routed nets of the same function or its complement
    def cone_size(net, seen):
        if net in seen or new.leaf_key(net) is not None:
            return 0
        seen.add(net)
        value = new_values[net]
        if value in by_value:
            return 0
        if value ^ mask in by_value:
            return 1
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        return 1 + sum(cone_size(other, seen) for other_pin, other in pins.items()
                       if other_pin in cells[master]["inputs"])

    def comb_driver(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        name = driver[0]
        if netlist.sequential(name) or not netlist.cells[netlist.instances[name][0]]["code"]:
            return None
        return name

    # with the rewire point option, a changed register input keeps its routed logic where one input pin of that
    # logic can take a net of the new netlist instead; the enables ahead of the register then stay as routed
    def rewire_point(name, pin):
        target = new_values[new.instances[name][1][pin]]
        start = old.instances[name][1][pin]
        cone = []
        frontier = [(start, 0)]
        while frontier:
            net, depth = frontier.pop(0)
            cell = comb_driver(old, net)
            if cell is None or depth >= arguments.rewire_depth:
                continue
            cone.append((cell, depth))
            master, pins = old.instances[cell]
            frontier += [(pins[input_pin], depth + 1) for input_pin in old.cells[master]["inputs"] if input_pin in pins]
        candidates = defaultdict(list)
        seen = set()
        frontier = [new.instances[name][1][pin]]
        while frontier and len(seen) < 400:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            candidates[new_values[net]].append(net)
            cell = comb_driver(new, net)
            if cell is not None:
                master, pins = new.instances[cell]
                frontier += [pins[input_pin] for input_pin in new.cells[master]["inputs"] if input_pin in pins]

        def evaluate(net, cell, input_pin, value, memo):
            if net in memo:
                return memo[net]
            driver = comb_driver(old, net)
            if driver is None:
                return old_values[net]
            master, pins = old.instances[driver]
            scope = {"ZERO": 0, "ONE": mask}
            for other_pin in old.cells[master]["inputs"]:
                if driver == cell and other_pin == input_pin:
                    scope[other_pin] = value
                elif other_pin in pins:
                    other = pins[other_pin]
                    scope[other_pin] = evaluate(other, cell, input_pin, value, memo) if affected(other) else old_values[other]
            output = next(out_pin for out_pin, out_net in pins.items() if out_net == net)
            memo[net] = eval(old.cells[master]["code"][output], {}, scope) & mask
            return memo[net]

        best = None
        for cell, depth in cone:
            master, pins = old.instances[cell]
            path = set()
            net = next(out_net for out_pin, out_net in pins.items() if out_pin in old.cells[master]["outputs"])
            walk = [start]
            parents = {}
            for other_cell, _ in cone:
                other_master, other_pins = old.instances[other_cell]
                for input_pin in old.cells[other_master]["inputs"]:
                    if input_pin in other_pins:
                        parents.setdefault(other_pins[input_pin], set()).add(other_cell)
            stack = [net]
            while stack:
                current = stack.pop()
                if current in path:
                    continue
                path.add(current)
                for other_cell in parents.get(current, ()):
                    other_master, other_pins = old.instances[other_cell]
                    stack += [out_net for out_pin, out_net in other_pins.items()
                              if out_pin in old.cells[other_master]["outputs"]]

            def affected(other):
                return other in path

            # a rewired cell must feed the register alone, or its other loads would change with it
            if any(len(old.loads.get(other, [])) != 1 for other in path):
                continue

            # a candidate that repeats another leg of the cell, such as its enable, would put that leg's late
            # arrival into the new logic as well
            def repeats_leg(net, seen, other_legs):
                if net in seen:
                    return False
                seen.add(net)
                value = new_values[net]
                if value in other_legs:
                    return True
                if new.leaf_key(net) is not None or value in by_value or value ^ mask in by_value:
                    return False
                driver_name, _ = new.driver[net]
                driver_master, driver_pins = new.instances[driver_name]
                return any(repeats_leg(other, seen, other_legs) for other_pin, other in driver_pins.items()
                           if other_pin in cells[driver_master]["inputs"])

            for input_pin in old.cells[master]["inputs"]:
                if input_pin not in pins:
                    continue
                other_legs = set()
                for other_pin in old.cells[master]["inputs"]:
                    if other_pin in pins and other_pin != input_pin:
                        value = old_values.get(pins[other_pin], -1)
                        other_legs |= {value, value ^ mask}
                for value, nets in candidates.items():
                    if value == old_values.get(pins[input_pin]):
                        continue
                    if evaluate(start, cell, input_pin, value, {}) != target:
                        continue
                    for candidate in nets:
                        size = cone_size(candidate, set())
                        key = (repeats_leg(candidate, set(), other_legs), size, -depth, cell, input_pin)
                        if best is None or key < best[0]:
                            best = (key, cell, input_pin, candidate)
        return best

    # a rewired cell's output and everything it feeds up to the registers change function, so none of those nets
    # may stand in for new logic
    # a rewire point whose net repeats another leg, such as the enable, is no gain over the whole input
    points = {}
    for name, pin in changed:
        point = rewire_point(name, pin) if arguments.rewire_depth else None
        points[(name, pin)] = point if point is not None and not point[0][0] else None
    stale = []
    for point in points.values():
        if point is None:
            continue
        master, pins = old.instances[point[1]]
        stale += [net for out_pin, net in pins.items() if out_pin in cells[master]["outputs"]]
    seen = set()
    while stale:
        net = stale.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in old.loads.get(net, []):
            if load == "port" or old.sequential(load) or not cells[old.instances[load][0]]["code"]:
                continue
            master, pins = old.instances[load]
            stale += [out for out_pin, out in pins.items() if out_pin in cells[master]["outputs"]]
    for value in list(by_value):
        by_value[value] = [net for net in by_value[value] if net not in seen]

    reconnect = []
    for name, pin in changed:
        net = new.instances[name][1][pin]
        point = points[(name, pin)]
        if point is not None:
            _, cell, input_pin, candidate = point
            print(f"rewire: {name}/{pin} through {cell}/{input_pin}, {point[0][1]} new cells")
            reconnect.append({"instance": cell, "pin": input_pin, "net": realize(candidate, locations.get(cell))})
        else:
            reconnect.append({"instance": name, "pin": pin, "net": realize(net, locations.get(name))})
    flops = []
    for name in added:
        master, pins = new.instances[name]
        target = None
        if arguments.register_target:
            clock = pins.get("CLK")
            places = [locations[other] for other, (_, other_pins) in new.instances.items()
                      if other in old.instances and other_pins.get("CLK") == clock and other in locations]
            if places:
                target = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        entry = {"name": name, "master": master, "pins": {}}
        for pin, net in pins.items():
            if pin in cells[master]["inputs"] and pin != "CLK":
                entry["pins"][pin] = realize(net, target)
            elif pin == "CLK":
                domain = [other for other, (_, other_pins) in new.instances.items()
                          if other in old.instances and other_pins.get("CLK") == net]
                entry["clock_siblings"] = sorted(domain)[:200]
            else:
                entry["pins"][pin] = {"new": f"{name}/{pin}"}
        flops.append(entry)

    patch = {
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "added": added,
        "removed": removed,
        "reused_nets": len(reused),
        "inverted_nets": len(inverted),
        "flops": flops,
        "instances": instances,
        "reconnect": reconnect,
    }
    with open(arguments.out, "w") as handle:
        handle.write(tcl(patch)[1:-1] + "\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(patch, handle, indent=1)
    print(f"eco patch: {len(changed)} changed register inputs, {len(added)} new registers, {len(removed)} removed "
          f"registers, {len(instances)} new cells, {len(reused)} routed nets reused ({len(inverted)} inverted)")
    for item in patch["changed"]:
        print(f"changed: {item}")
    for item in added:
        print(f"added: {item}")
    for item in removed:
        print(f"removed: {item}")
    if removed:
        raise SystemExit("eco_patch: registers were removed, which this patch does not follow")


if __name__ == "__main__":
    sys.exit(main())
