#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]

# the models come from the layout tool's timer and the flat reference from OpenSTA, whose early delays differ by
# up to 5% on the path to s_axis_tready, so a model arc may read pessimistic by 6% of the flat arrival or 5 ps,
# whichever is larger, and optimistic by 2 ps at most
PESSIMISTIC_SHARE = 0.06
PESSIMISTIC_PS = 5.0
OPTIMISTIC_PS = 2.0

# port to register and register to port, with the clock of each
INPUT_SAMPLES = {"s_axis_tdata[0]": "transport_clk", "s_axis_tvalid": "transport_clk", "m_axis_tready": "core_clk"}
OUTPUT_SAMPLES = {"s_axis_tready": "transport_clk", "m_axis_tdata[0]": "core_clk", "m_axis_tvalid": "core_clk"}

POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FILL_CELL = re.compile(r"^\s*(FILLER\w*|DECAP\w*)\s", re.M)


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def item(self, passed, text):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(("PASS  " if passed else "FAIL  ") + text)
        return passed


def bits_by_port(bits):
    ports = {}
    for name, direction in bits.items():
        base = re.sub(r"\[\d+\]$", "", name)
        ports.setdefault(base, [direction, 0])
        ports[base][1] += 1
        if ports[base][0] != direction:
            ports[base][0] = "mixed"
    return {name: tuple(value) for name, value in ports.items()}


def read_netlist(path, design):
    text = path.read_text()
    start = text.index(f"module {design}")
    body = text[start:text.index("endmodule", start)]
    bits = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;",
                                                 body, re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits, len(FILL_CELL.findall(body))


def read_lef(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise RuntimeError(f"{path}: no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"LAYER\s+(\w+)", pin))
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, blocked


def read_die(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|(\w+)\s*\(([^()]*)\)\s*;')
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise RuntimeError("unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
    if len(stack) != 1:
        raise RuntimeError("unbalanced braces")
    return root


def read_liberty(path, design):
    library = [group for group in liberty_groups(path.read_text())["children"] if group["kind"] == "library"]
    if len(library) != 1:
        raise RuntimeError(f"{path}: {len(library)} library groups")
    library = library[0]
    widths = {group["name"]: int(group["attributes"].get("bit_width", 0))
              for group in library["children"] if group["kind"] == "type"}
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == design]
    if len(cells) != 1:
        raise RuntimeError(f"{path}: no cell {design}")
    ports = {}
    for group in cells[0]["children"]:
        direction = group["attributes"].get("direction")
        if group["kind"] == "pin":
            ports[group["name"]] = (direction, 1)
        elif group["kind"] == "bus":
            width = widths.get(group["attributes"].get("bus_type"), 0)
            members = [pin for pin in group["children"] if pin["kind"] == "pin"]
            if len(members) != width:
                width = -len(members)
            ports[group["name"]] = (direction, width)
    power = {group["name"] for group in cells[0]["children"] if group["kind"] == "pg_pin"}
    return library["name"], library["attributes"], ports, power


def read_platform(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) \{?([^}\n]*)\}?$", path.read_text(), re.M):
        settings[name] = value.split()
    return settings


def corner_point(settings, corner):
    first = Path(settings[f"{corner}_libs"][0])
    opener = gzip.open if first.suffix == ".gz" else open
    with opener(first, "rt") as library:
        head = library.read(20000)
    return {name: float(re.search(rf"{name}\s*:\s*([-\d.]+)", head).group(1))
            for name in ("nom_voltage", "nom_temperature")}


def sample_script(sdc_lines):
    lines = list(sdc_lines)
    for port, clock in INPUT_SAMPLES.items():
        lines.append(f"set_input_delay 0 -clock {clock} [get_ports {{{port}}}]")
    for port, clock in OUTPUT_SAMPLES.items():
        lines.append(f"set_output_delay 0 -clock {clock} [get_ports {{{port}}}]")
    lines.append("proc worst {direction port delay} {")
    lines.append("    set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay]")
    lines.append("    if {[llength $ends] == 0} { puts \"arc $port $delay none\"; return }")
    lines.append("    set end [lindex $ends 0]")
    set_arrival = "[get_property [lindex [get_property $end points] end] arrival]"
    lines.append(f"    puts \"arc $port $delay [get_property $end slack] {set_arrival}\"")
    lines.append("}")
    for port in INPUT_SAMPLES:
        lines.append(f"foreach delay {{max min}} {{ worst -from {{{port}}} $delay }}")
    for port in OUTPUT_SAMPLES:
        lines.append(f"foreach delay {{max min}} {{ worst -to {{{port}}} $delay }}")
    lines.append("puts views_timing_done")
    return lines


def flat_script(arguments, settings, corner, sdc):
    libraries = settings[f"{corner}_libs"] + settings[f"{corner}_macro_libs"]
    lines = [f"read_liberty {{{library}}}" for library in libraries]
    lines += [f"read_verilog {{{arguments.views / (arguments.design + '.v')}}}",
              f"link_design {arguments.design}",
              f"read_spef {{{arguments.views / (arguments.design + '.spef')}}}",
              f"read_sdc {{{sdc}}}",
              "report_parasitic_annotation"]
    # the sampled ports get a plain delay in place of the budget against the mean clock arrival
    for port in INPUT_SAMPLES:
        lines.append(f"unset_input_delay [get_ports {{{port}}}]")
    for port in OUTPUT_SAMPLES:
        lines.append(f"unset_output_delay [get_ports {{{port}}}]")
    return sample_script(lines)


def model_script(library, wrapper, sdc_text):
    # the top derates the model's arcs as it derates any cell, so only the block-wide derate is kept
    kept = [line for line in sdc_text.splitlines()
            if re.match(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) ", line)
            or (line.startswith("set_timing_derate ") and "get_lib_cells" not in line)]
    lines = [f"read_liberty {{{library}}}", f"read_verilog {{{wrapper}}}", "link_design views_top"] + kept
    return sample_script(lines)


def write_wrapper(path, design, bits):
    ports = bits_by_port(bits)
    lines = [f"module views_top ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if any(bit.startswith(name + "[") for bit in bits) else ""
        lines.append(f"  {direction} {bus}{name};")
    lines.append(f"  {design} block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def start_sta(script, log):
    return subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=open(log, "w"),
                            stderr=subprocess.STDOUT)


def read_arcs(log):
    text = log.read_text()
    if "views_timing_done" not in text:
        raise RuntimeError(f"OpenSTA stopped early, see {log}")
    arcs = {}
    for port, delay, slack, arrival in re.findall(r"^arc (\S+) (max|min) (\S+) ?(\S*)$", text, re.M):
        arcs[(port, delay)] = None if slack == "none" else (float(slack), float(arrival))
    return arcs


def fingerprint(paths, script):
    digest = hashlib.sha256(script.encode())
    for path in paths:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF, for the die")
    parser.add_argument("--gds", type=Path, required=True, help="GDS of the layout run")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--design", default="audio_decoder")
    parser.add_argument("--work", type=Path, default=Path("build/audio_decoder/views_check"))
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    report = Report()
    design = arguments.design

    # every view present
    names = [f"{design}.lef", f"{design}.v", f"{design}.spef", f"{design}.gds"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS] + [f"{design}_{mode}.sdc" for mode in MODES]
    present = {name: (arguments.views / name).is_file() and (arguments.views / name).stat().st_size > 0
               for name in names}
    for name in names:
        report.item(present[name], f"{name} written")
    for required in (arguments.def_file, arguments.gds, arguments.platform):
        report.item(required.is_file(), f"{required} present")
    if not (present[f"{design}.v"] and arguments.def_file.is_file() and arguments.platform.is_file()):
        print(f"VIEWS FAIL {report.failures} of {report.checks} checks, the rest could not run")
        return 1
    settings = read_platform(arguments.platform)

    # netlist
    bits, fillers = read_netlist(arguments.views / f"{design}.v", design)
    ports = bits_by_port(bits)
    report.item(len(bits) > 0, f"netlist: {len(ports)} ports, {len(bits)} bits")
    report.item(fillers == 0, f"netlist: {fillers} filler or decap instances")

    # abstract
    if present[f"{design}.lef"]:
        size, pins, blocked = read_lef(arguments.views / f"{design}.lef", design)
        die = read_die(arguments.def_file)
        report.item(size is not None and all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
                    f"lef: size {size} um, die {die[0]:g} x {die[1]:g} um")
        signal = {name: value[0] for name, value in pins.items() if value[1] == "SIGNAL"}
        missing = sorted(set(bits) - set(signal))
        extra = sorted(set(signal) - set(bits))
        turned = sorted(name for name in bits if name in signal and signal[name] != bits[name])
        report.item(not missing and not extra and not turned,
                    f"lef: {len(signal)} signal pins, missing {missing[:4]}, extra {extra[:4]}, "
                    f"direction differs {turned[:4]}")
        for name, use in POWER_PINS.items():
            found = pins.get(name)
            report.item(found is not None and found[1] == use and found[2] == {"M9"},
                        f"lef: {name} pin {found[1] if found else 'missing'} on {sorted(found[2]) if found else []}")
        report.item(set(SIGNAL_LAYERS) <= blocked, f"lef: obstructions on {sorted(blocked)}")

    # liberty of each corner
    libraries = {}
    for corner in CORNERS:
        path = arguments.views / f"{design}_{corner}.lib"
        if not present[path.name]:
            continue
        try:
            name, attributes, liberty_ports, power = read_liberty(path, design)
        except (RuntimeError, ValueError) as error:
            report.item(False, f"{path.name}: not read ({error})")
            continue
        libraries[corner] = path
        differ = sorted(port for port in set(ports) | set(liberty_ports)
                        if ports.get(port) != liberty_ports.get(port))
        report.item(not differ, f"{path.name}: {len(liberty_ports)} ports, direction or width differs {differ[:4]}")
        report.item(name == f"{design}_{corner}", f"{path.name}: library {name}")
        point = corner_point(settings, corner)
        written = {key: float(attributes.get(key, "nan")) for key in point}
        report.item(written == point, f"{path.name}: operating point {written}, corner libraries {point}")
        report.item(power == set(POWER_PINS), f"{path.name}: supply pins {sorted(power)}")

    # gds
    if present[f"{design}.gds"] and arguments.gds.is_file():
        same = (arguments.views / f"{design}.gds").read_bytes() == arguments.gds.read_bytes()
        report.item(same, f"{design}.gds: same as {arguments.gds}")

    # constraints
    for mode, held in (("func", "0"), ("shift", "1")):
        path = arguments.views / f"{design}_{mode}.sdc"
        if present[path.name]:
            text = path.read_text()
            report.item(f"set_case_analysis {held} [get_ports {{scan_en}}]" in text,
                        f"{path.name}: scan_en held at {held}")
            report.item("clock_arrival" not in text and "at_mean_arrival" not in text,
                        f"{path.name}: stands alone")

    # flat timing of the routed netlist and the model, each corner alone
    needed = [f"{design}.spef", f"{design}_func.sdc"]
    if not all(present[name] for name in needed):
        report.item(False, "timing: no flat reference without the parasitics and the functional constraints")
        print(f"VIEWS {'FAIL' if report.failures else 'PASS'} {report.failures} of {report.checks} checks failed")
        return 1
    sdc_text = (arguments.views / f"{design}_func.sdc").read_text()
    flat_sdc = arguments.work / "flat_func.sdc"
    flat_sdc.write_text(re.sub(r"^set_driving_cell .*$", "", sdc_text, flags=re.M))
    wrapper = arguments.work / "views_top.v"
    write_wrapper(wrapper, design, bits)
    runs = {}
    for corner in CORNERS:
        script = "\n".join(flat_script(arguments, settings, corner, flat_sdc)) + "\n"
        inputs = [arguments.views / f"{design}.v", arguments.views / f"{design}.spef", flat_sdc]
        inputs += settings[f"{corner}_libs"] + settings[f"{corner}_macro_libs"]
        key = fingerprint(inputs, script.replace(str(arguments.views), "views"))
        log = arguments.work / f"flat_{corner}.log"
        stamp = arguments.work / f"flat_{corner}.key"
        script_path = arguments.work / f"flat_{corner}.tcl"
        script_path.write_text(script)
        # the flat run takes about a minute a corner, so an unchanged one is read from its last log
        if stamp.is_file() and stamp.read_text() == key and log.is_file() and "views_timing_done" in log.read_text():
            runs[("flat", corner)] = None
        else:
            stamp.unlink(missing_ok=True)
            runs[("flat", corner)] = (start_sta(script_path, log), stamp, key)
        if corner in libraries:
            model_path = arguments.work / f"model_{corner}.tcl"
            model_path.write_text("\n".join(model_script(libraries[corner], wrapper, sdc_text)) + "\n")
            runs[("model", corner)] = (start_sta(model_path, arguments.work / f"model_{corner}.log"), None, None)
    for run in runs.values():
        if run:
            process, stamp, key = run
            process.wait()
            if stamp and process.returncode == 0:
                stamp.write_text(key)

    arcs = {}
    for (kind, corner) in runs:
        log = arguments.work / f"{kind}_{corner}.log"
        try:
            arcs[(kind, corner)] = read_arcs(log)
            if kind == "model":
                report.item(True, f"{design}_{corner}.lib: loads in OpenSTA")
        except RuntimeError as error:
            name = f"{design}_{corner}.lib" if kind == "model" else f"flat timing at {corner}"
            report.item(False, f"{name}: {error}")
        if kind == "flat" and (kind, corner) in arcs:
            annotation = re.search(r"Found (\d+) unannotated drivers", log.read_text())
            print(f"note: flat timing at {corner}, {annotation.group(1) if annotation else 'unknown'} drivers "
                  f"without parasitics (unconnected outputs)")

    print(f"{'corner':<8} {'arc':<22} {'check':<6} {'flat ps':>9} {'model ps':>9} {'delta':>7} {'limit':>6}")
    for corner in CORNERS:
        flat = arcs.get(("flat", corner))
        model = arcs.get(("model", corner))
        if flat is None or model is None:
            report.item(False, f"timing at {corner}: {'flat' if flat is None else 'model'} run missing")
            continue
        for port in list(INPUT_SAMPLES) + list(OUTPUT_SAMPLES):
            for delay in ("max", "min"):
                reference = flat.get((port, delay))
                found = model.get((port, delay))
                if reference is None or found is None:
                    report.item(False, f"{corner} {port} {delay}: no path (flat {reference}, model {found})")
                    continue
                delta = found[0] - reference[0]
                limit = OPTIMISTIC_PS if delta > 0 else max(PESSIMISTIC_PS, PESSIMISTIC_SHARE * abs(reference[1]))
                passed = abs(delta) <= limit
                report.checks += 1
                report.failures += 0 if passed else 1
                print(f"{corner:<8} {port:<22} {'setup' if delay == 'max' else 'hold':<6} {reference[0]:9.1f} "
                      f"{found[0]:9.1f} {delta:7.1f} {limit:6.1f}{'' if passed else '  FAIL'}")

    # the fast view must hold its own early arrivals, which a slow view in its place hides
    slow, fast = arcs.get(("model", "slow")), arcs.get(("model", "fast"))
    if slow and fast:
        for port in OUTPUT_SAMPLES:
            early_slow, early_fast = slow.get((port, "min")), fast.get((port, "min"))
            if early_slow and early_fast:
                report.item(early_slow[1] - early_fast[1] > PESSIMISTIC_PS,
                            f"{port}: earliest arrival {early_fast[1]:.1f} ps fast, {early_slow[1]:.1f} ps slow")
            else:
                report.item(False, f"{port}: no early arc to compare")
    else:
        report.item(False, "fast against slow view: a model run is missing")

    verdict = "FAIL" if report.failures else "PASS"
    print(f"VIEWS {verdict} {report.failures} of {report.checks} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
