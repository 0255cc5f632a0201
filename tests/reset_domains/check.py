#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
from collections import defaultdict, deque
from pathlib import Path

# sequential cells: clock pin, pins sampled on the clock, pins that act at once on the outputs
SEQUENTIAL = {
    "$dff": ("CLK", ["D"], []),
    "$dffe": ("CLK", ["D", "EN"], []),
    "$sdff": ("CLK", ["D", "SRST"], []),
    "$sdffe": ("CLK", ["D", "EN", "SRST"], []),
    "$sdffce": ("CLK", ["D", "EN", "SRST"], []),
    "$adff": ("CLK", ["D"], ["ARST"]),
    "$adffe": ("CLK", ["D", "EN"], ["ARST"]),
    "$dffsr": ("CLK", ["D"], ["SET", "CLR"]),
    "$dffsre": ("CLK", ["D", "EN"], ["SET", "CLR"]),
    "$aldff": ("CLK", ["D"], ["AD", "ALOAD"]),
}
CLOCK_GATES = {"ICGx1_ASAP7_75t_R": ("CLK", ["ENA", "SE"], "GCLK")}


class CheckError(Exception):
    pass


def elaborate(files, top, json_path):
    script = "; ".join([
        "read_slang " + " ".join(str(name) for name in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {json_path}",
    ])
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    if result.returncode != 0:
        raise CheckError("elaboration failed:\n" + (result.stderr or result.stdout)[-2000:])


def load(json_path, top):
    design = json.loads(Path(json_path).read_text())
    if top not in design["modules"]:
        raise CheckError(f"no module {top} in the elaborated design")
    return design["modules"][top]


# a read port without a clock is plain logic from address to data
def clocked_memory_port(cell):
    return cell["type"] == "$memwr_v2" or int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 0


def analyse(module, domains, port_domains):
    drivers = {}
    loads = defaultdict(list)
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                drivers[bit] = ("port", name)
            else:
                loads[bit].append(("port", name, None))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = ("cell", name)
                else:
                    loads[bit].append(("cell", name, pin))

    # clock domain of each sequential cell, traced back through logic and clock gates to a clock port
    def clock_source(bits):
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        found = set()
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                found.add(driver[1])
                continue
            cell = module["cells"][driver[1]]
            if cell["type"] in SEQUENTIAL or (cell["type"].startswith("$mem") and clocked_memory_port(cell)):
                raise CheckError(f"clock of a register is driven by register {driver[1]}")
            pins = [CLOCK_GATES[cell["type"]][0]] if cell["type"] in CLOCK_GATES else [
                pin for pin, direction in cell["port_directions"].items() if direction == "input"]
            for pin in pins:
                queue.extend(bit for bit in cell["connections"][pin] if isinstance(bit, int))
        clocks = found & set(domains)
        if len(clocks) != 1:
            raise CheckError(f"clock pins trace to {sorted(found) or 'nothing'}, not to exactly one clock port")
        return domains[clocks.pop()]

    register_domain = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in SEQUENTIAL:
            register_domain[name] = clock_source(cell["connections"][SEQUENTIAL[kind][0]])
        elif kind in ("$memwr_v2", "$memrd_v2"):
            if clocked_memory_port(cell):
                register_domain[name] = clock_source(cell["connections"]["CLK"])
        elif kind.startswith("$meminit"):
            continue
        elif kind.startswith("$mem"):
            raise CheckError(f"memory cell {name} of type {kind} is not split into ports")
        elif kind in CLOCK_GATES:
            register_domain[name] = clock_source(cell["connections"][CLOCK_GATES[kind][0]])
        elif kind.startswith("$") is False:
            raise CheckError(f"cell {name} of unknown type {kind}")
        elif kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
            raise CheckError(f"latch {name} ({kind}) in the design")

    # forward from each reset port through logic and through asynchronous register pins
    violations = []
    reached_total = 0
    for reset, reset_domain in domains_of_resets(module, port_domains).items():
        queue = deque(module["ports"][reset]["bits"])
        seen = set()
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, name, pin in loads.get(bit, []):
                if kind == "port":
                    reached_total += 1
                    if port_domains.get(name) is None:
                        raise CheckError(f"output port {name} has no domain")
                    if port_domains[name] != reset_domain:
                        violations.append(f"{reset} reaches output {name} of the {port_domains[name]} domain "
                                          "without a register")
                    continue
                cell = module["cells"][name]
                cell_kind = cell["type"]
                if cell_kind in SEQUENTIAL:
                    _, sampled, immediate = SEQUENTIAL[cell_kind]
                    if pin in immediate:
                        queue.extend(b for b in cell["connections"]["Q"] if isinstance(b, int))
                        continue
                    if pin in sampled:
                        reached_total += 1
                        if register_domain[name] != reset_domain:
                            violations.append(f"{reset} reaches pin {pin} of {name} in the {register_domain[name]} "
                                              "domain without a register of its own domain")
                    continue
                if (cell_kind.startswith("$mem") and clocked_memory_port(cell)) or cell_kind in CLOCK_GATES:
                    reached_total += 1
                    if register_domain[name] != reset_domain:
                        violations.append(f"{reset} reaches pin {pin} of {name} in the {register_domain[name]} "
                                          "domain without a register of its own domain")
                    continue
                for output, direction in cell["port_directions"].items():
                    if direction == "output":
                        queue.extend(b for b in cell["connections"][output] if isinstance(b, int))
    return violations, reached_total


def domains_of_resets(module, port_domains):
    resets = {name: domain for name, domain in port_domains.items()
              if name in module["ports"] and module["ports"][name]["direction"] == "input" and name.endswith("rst_n")}
    if not resets:
        raise CheckError("no reset port found")
    return resets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=DOMAIN")
    parser.add_argument("--port", action="append", required=True, help="PORT=DOMAIN for resets and outputs")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    domains = dict(item.split("=", 1) for item in arguments.clock)
    port_domains = dict(item.split("=", 1) for item in arguments.port)
    try:
        with tempfile.TemporaryDirectory() as folder:
            json_path = Path(folder) / "design.json"
            elaborate(arguments.files, arguments.top, json_path)
            module = load(json_path, arguments.top)
        for name, port in module["ports"].items():
            if port["direction"] == "output" and name not in port_domains:
                raise CheckError(f"output port {name} has no domain")
        violations, reached = analyse(module, domains, port_domains)
    except CheckError as error:
        print(f"RESET_DOMAINS FAIL {error}")
        return 1
    if reached == 0:
        print("RESET_DOMAINS FAIL the resets reach no register")
        return 1
    for line in sorted(set(violations))[:40]:
        print(line)
    if violations:
        print(f"RESET_DOMAINS FAIL {len(set(violations))} pins of another domain reached by an asynchronous reset")
        return 1
    print(f"RESET_DOMAINS PASS {reached} register pins and outputs reached, each in its reset's own domain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
