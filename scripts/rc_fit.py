#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

import numpy

LAYERS = [f"M{index}" for index in range(1, 10)]
DELAY_ERROR_LIMIT = 10.0
CAPACITANCE_ERROR_LIMIT = 5.0
MINIMUM_PATHS = 100

# spef units to ohm and fF
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3}

# a layer with less routed length than this keeps the kit's value
MINIMUM_FIT_LENGTH_UM = 500.0

# a table value may differ from its band by the rounding of the written table
BAND_TOLERANCE = 1e-3


class MeasureError(Exception):
    pass


class ReferenceRejected(MeasureError):
    pass


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


# the measurement routes with the flow's own layer adjustments, taken from its global route script
def routing_settings(script, config):
    lines = [line.strip() for line in Path(script).read_text().splitlines()
             if line.strip().startswith("set_global_routing_layer_adjustment")]
    if not lines:
        raise MeasureError(f"{script} sets no layer adjustment")
    return "\n".join(line.replace("$::env(MAX_ROUTING_LAYER)", config["MAX_ROUTING_LAYER"])
                     .replace("$::env(MIN_ROUTING_LAYER)", config["MIN_ROUTING_LAYER"]) for line in lines) + "\n"


def read_table(path):
    layers = {}
    vias = {}
    wires = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            if "-layer" in options:
                wires[kind] = layers[options["-layer"]]
            else:
                wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
        else:
            raise MeasureError(f"{path}: unknown line: {line}")
    if "signal" not in wires or "clock" not in wires:
        raise MeasureError(f"{path}: no set_wire_rc for signal and clock nets")
    return layers, vias, wires


def read_spef(path):
    names = {}
    nets = {}
    resistance_scale = capacitance_scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*R_UNIT":
                resistance_scale = float(words[1]) * RESISTANCE_UNITS[words[2].upper()]
            elif keyword == "*C_UNIT":
                capacitance_scale = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = [float(words[2]) * capacitance_scale, 0.0]
                nets[name] = net
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP", "*END", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif section == "names" and len(words) == 2:
                names[keyword] = words[1]
            elif section == "res" and len(words) == 4:
                net[1] += float(words[3]) * resistance_scale
    if resistance_scale is None or capacitance_scale is None:
        raise MeasureError(f"{path}: no SPEF units")
    if not nets:
        raise MeasureError(f"{path}: no nets")
    return nets


def read_lengths(path):
    lengths = {}
    vias = {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
        raise MeasureError(f"{path}: unexpected header")
    columns = [name.removesuffix("_wl") for name in header[5:]]
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header):
            raise MeasureError(f"{path}: unparsed line: {line}")
        name = words[1].replace("\\", "")
        lengths[name] = dict(zip(columns, map(float, words[5:])))
        vias[name] = int(words[4])
    return lengths, vias


def read_paths(path):
    paths = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[-3:] != ["extracted", "placement", "global_route"]:
        raise MeasureError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 10:
            raise MeasureError(f"{path}: unparsed line: {line}")
        entry = paths.setdefault(int(fields[0]), {"extracted": 0.0, "placement": 0.0, "global_route": 0.0})
        for column, value in zip(("extracted", "placement", "global_route"), fields[7:]):
            entry[column] += float(value)
    return paths


def measure(arguments, table, work, extracted_spef):
    config = read_config(arguments.config)
    work.mkdir(parents=True, exist_ok=True)
    (work / "routing.tcl").write_text(routing_settings(arguments.routing, config))
    for stale in ("wire_arcs.tsv", "worst_slack.txt", "placement.spef", "global_route.spef"):
        (work / stale).unlink(missing_ok=True)
    for required in (arguments.def_file, table, arguments.kit_table, arguments.platform, arguments.sdc,
                     *([arguments.guides] if arguments.guides else [])):
        if not Path(required).exists():
            raise MeasureError(f"missing {required}")
    environment = dict(os.environ, FLOW_DIR=str(Path(__file__).resolve().parent.parent / "flow"),
                       PLATFORM_TCL=str(arguments.platform), THREADS=str(arguments.threads),
                       DESIGN_DEF=str(arguments.def_file), SDC_FILE=str(arguments.sdc), RC_TABLE=str(table),
                       KIT_TABLE=str(arguments.kit_table),
                       WORK_DIR=str(work), EXTRACTED_SPEF=str(extracted_spef), PATH_COUNT=str(arguments.paths),
                       MIN_ROUTING_LAYER=config["MIN_ROUTING_LAYER"], MAX_ROUTING_LAYER=config["MAX_ROUTING_LAYER"],
                       MIN_CLOCK_LAYER=config["MIN_CLOCK_LAYER"], ROUTING_SETTINGS=str(work / "routing.tcl"),
                       GUIDES=str(arguments.guides or ""))
    environment.pop("CORNERS", None)
    script = Path(__file__).resolve().parent / "rc_measure.tcl"

    # the reference is always OpenRCX's, whichever timer measures the estimates
    if not Path(extracted_spef).exists():
        with open(work / "extract.log", "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, env=dict(environment, MEASURE_STEP="extract"))
        if result.returncode != 0 or not Path(extracted_spef).exists():
            raise MeasureError(f"extraction failed (exit {result.returncode}), see {work / 'extract.log'}")

    with open(work / "measure.log", "w") as log:
        result = subprocess.run(shlex.split(arguments.command) + [str(script)], stdout=log,
                                stderr=subprocess.STDOUT, env=dict(environment, MEASURE_STEP="measure"))
    if result.returncode != 0 or not (work / "wire_arcs.tsv").exists():
        raise MeasureError(f"measurement failed (exit {result.returncode}), see {work / 'measure.log'}")


# layouts are measured side by side, each with the thread count given
def measure_layouts(arguments, table, jobs):
    def run(job):
        design, guides, work, extraction = job
        measure(argparse.Namespace(**dict(vars(arguments), def_file=design, guides=guides)), table, work, extraction)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        list(pool.map(run, jobs))


def percent(estimate, reference):
    return 100.0 * (estimate - reference) / reference


def figures(work, extracted):
    paths = read_paths(work / "wire_arcs.tsv")
    result = {"paths": len(paths)}
    for kind, spef in (("placement", "placement.spef"), ("global_route", "global_route.spef")):
        estimated = read_spef(work / spef)
        total_extracted = sum(net[0] for net in extracted.values())
        total_estimated = sum(estimated.get(name, (0.0, 0.0))[0] for name in extracted)
        errors = [percent(path[kind], path["extracted"]) for path in paths.values() if path["extracted"] > 0]
        result[kind] = {
            "capacitance_error": percent(total_estimated, total_extracted),
            "capacitance_pf": (total_estimated / 1e3, total_extracted / 1e3),
            "delay_error": statistics.median(abs(error) for error in errors) if errors else float("inf"),
            "delay_bias": statistics.median(errors) if errors else float("inf"),
        }
    slacks = dict(line.split() for line in (work / "worst_slack.txt").read_text().splitlines())
    result["slack"] = {name: float(value) for name, value in slacks.items()}
    return result


def read_rules_resistance(platform):
    match = re.search(r"^set rcx_rules (\S+)", Path(platform).read_text(), re.M)
    if not match:
        raise MeasureError(f"{platform}: no extraction rules")
    lines = Path(match.group(1)).read_text().splitlines()
    resistance = {}
    for index, line in enumerate(lines):
        found = re.fullmatch(r"Metal (\d+) RESOVER 0", line.strip())
        if found and lines[index + 1].startswith("DIST"):
            # ohm/nm of a minimum width wire, the same number in kohm/um
            resistance[f"M{found.group(1)}"] = float(lines[index + 2].split()[-1])
    if not resistance:
        raise MeasureError(f"{match.group(1)}: no wire resistance")
    return resistance


def routed_values(work, extracted):
    # per layer resistance and capacitance of the extracted nets over their detailed route lengths, with a
    # resistance for each via and a capacitance for each net
    lengths, via_counts = read_lengths(work / "detailed_lengths.txt")
    names = [name for name in lengths if name in extracted and sum(lengths[name].values()) > 0]
    layers = [layer for layer in LAYERS
              if sum(lengths[name].get(layer, 0.0) for name in names) >= MINIMUM_FIT_LENGTH_UM]
    matrix = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] + [via_counts[name], 1.0]
                          for name in names])
    capacitance = numpy.linalg.lstsq(matrix, numpy.array([extracted[name][0] for name in names]), rcond=None)[0]
    resistance = numpy.linalg.lstsq(matrix[:, :-1], numpy.array([extracted[name][1] / 1e3 for name in names]),
                                    rcond=None)[0]
    values = {layer: (float(resistance[index]), float(capacitance[index])) for index, layer in enumerate(layers)}
    return values, float(resistance[len(layers)])


def check_reference(via_resistance, kit_vias):
    # an extraction without the kit's via values leaves about 1 ohm for each via
    floor = min(kit_vias.values()) / 2
    if via_resistance < floor:
        raise ReferenceRejected(f"reference SPEF has {1e3 * via_resistance:.1f} ohm a via, below "
                                f"{1e3 * floor:.1f}: extracted without the kit's via resistance")


def layer_bands(kit_layers, rules_resistance, routed, layers):
    # each value lies between the kit's and the one that this block's wires have: for resistance the extraction
    # rules' minimum width wire, for capacitance the extracted nets over their detailed routes
    bands = {}
    for layer in layers:
        kit_resistance, kit_capacitance = kit_layers[layer]
        bands[layer] = (tuple(sorted((kit_resistance, rules_resistance[layer]))),
                        tuple(sorted((kit_capacitance, routed[layer][1]))))
    return bands


def read_bands(path):
    bands = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 9 and words[:2] == ["#", "band"] and words[3] == "R" and words[6] == "C":
            bands[words[2]] = ((float(words[4]), float(words[5])), (float(words[7]), float(words[8])))
    return bands


def inside(value, low, high):
    return low * (1 - BAND_TOLERANCE) <= value <= high * (1 + BAND_TOLERANCE)


def band_faults(table_path, kit_layers, rules_resistance):
    # the table must keep to the band it states, and the band must reach the kit's values and, for resistance,
    # the rules' own; the capacitance end that a layout gave is only reported
    table_layers = read_table(table_path)[0]
    bands = read_bands(table_path)
    faults = []
    for layer, ((r_low, r_high), (c_low, c_high)) in bands.items():
        resistance, capacitance = table_layers[layer]
        if not inside(resistance, r_low, r_high):
            faults.append(f"{layer} R {resistance:.4g} outside {r_low:.4g}-{r_high:.4g}")
        if not inside(capacitance, c_low, c_high):
            faults.append(f"{layer} C {capacitance:.4g} outside {c_low:.4g}-{c_high:.4g}")
        kit_resistance, kit_capacitance = kit_layers[layer]
        for name, value, low, high in (("kit R", kit_resistance, r_low, r_high),
                                        ("rules R", rules_resistance[layer], r_low, r_high),
                                        ("kit C", kit_capacitance, c_low, c_high)):
            if not inside(value, low, high):
                faults.append(f"{layer} band leaves out the {name} {value:.4g}")
    for layer in table_layers:
        if layer not in bands and table_layers[layer] != kit_layers.get(layer):
            faults.append(f"{layer} differs from the kit without a band")
    return faults


def bounded_least_squares(matrix, target, low, high, start):
    normal = matrix.T @ matrix
    right = matrix.T @ target
    values = numpy.clip(start, low, high)
    for _ in range(500):
        for index in range(len(values)):
            if normal[index, index] <= 0:
                continue
            free = (right[index] - normal[index] @ values + normal[index, index] * values[index]) / normal[index, index]
            values[index] = min(max(free, low[index]), high[index])
    return values


def read_arc_nets(path):
    arcs = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        arcs.append((int(fields[0]), fields[3].replace("\\", ""), float(fields[7]), float(fields[9]), float(fields[4])))
    return arcs


def fit_data(work, extracted, table, used):
    layers, vias, wires = table
    route_lengths, via_counts = read_lengths(work / "global_route_lengths.txt")
    estimated = read_spef(work / "global_route.spef")
    via_mean = sum(vias.values()) / len(vias)

    routed = [name for name, length in route_lengths.items()
              if name in extracted and name in estimated and sum(length.values()) > 0]
    lengths = numpy.array([[route_lengths[name].get(layer, 0.0) for layer in used] for name in routed])
    kit_resistance = numpy.array([layers[layer][0] for layer in used])
    kit_capacitance = numpy.array([layers[layer][1] for layer in used])
    vias_of = numpy.array([via_counts[name] * via_mean for name in routed])

    # the estimate counts less length than the router reports, by a factor of each layer that the kit's run shows
    capacitance_length = numpy.linalg.lstsq(lengths * kit_capacitance,
                                            numpy.array([estimated[name][0] for name in routed]), rcond=None)[0]
    resistance_length = numpy.linalg.lstsq(lengths * kit_resistance,
                                           numpy.array([estimated[name][1] / 1e3 for name in routed]) - vias_of,
                                           rcond=None)[0]
    capacitance_length = numpy.clip(capacitance_length, 0.3, 1.5)
    resistance_length = numpy.clip(resistance_length, 0.3, 1.5)

    arcs = read_arc_nets(work / "wire_arcs.tsv")
    row = {name: index for index, name in enumerate(routed)}
    kept = [arc for arc in arcs if arc[1] in row]
    if not kept:
        raise MeasureError(f"{work}: no routed net on the worst paths")
    path_count = max(arc[0] for arc in arcs) + 1
    reference = numpy.zeros(path_count)
    numpy.add.at(reference, numpy.array([arc[0] for arc in arcs]), numpy.array([arc[2] for arc in arcs]))
    fixed = numpy.zeros(path_count)
    numpy.add.at(fixed, numpy.array([arc[0] for arc in arcs if arc[1] not in row], dtype=int),
                 numpy.array([arc[3] for arc in arcs if arc[1] not in row]))
    rows = numpy.array([row[arc[1]] for arc in kept])
    effective = lengths * capacitance_length
    return {
        "effective": effective,
        "capacitance_target": numpy.array([extracted[name][0] for name in routed]),
        "reference": reference,
        "fixed": fixed,
        "timed": reference > 0,
        "arc_paths": numpy.array([arc[0] for arc in kept]),
        "arc_estimates": numpy.array([arc[3] for arc in kept]),
        "resistance_lengths": lengths[rows] * resistance_length,
        "arc_effective": effective[rows],
        "pins": numpy.array([arc[4] for arc in kept]),
        "arc_vias": vias_of[rows],
        "kit_resistance": kit_resistance,
        "kit_capacitance": kit_capacitance,
    }


def fit(layouts, table, bands):
    # layouts holds (work folder, extracted nets) of each routed layout that the table is fitted on
    layers, vias, wires = table
    fitted_layers = dict(layers)
    used = list(bands)
    data = [fit_data(work, extracted, table, used) for work, extracted in layouts]
    kit_resistance = data[0]["kit_resistance"]
    kit_capacitance = data[0]["kit_capacitance"]
    r_low, r_high = (numpy.array([bands[layer][0][side] for layer in used]) for side in (0, 1))
    c_low, c_high = (numpy.array([bands[layer][1][side] for layer in used]) for side in (0, 1))

    # capacitance from the net totals of every layout, clock nets included, inside the bands
    capacitance = bounded_least_squares(numpy.vstack([item["effective"] for item in data]),
                                        numpy.concatenate([item["capacitance_target"] for item in data]),
                                        c_low, c_high, kit_capacitance)

    # resistance from the wire delays of the worst paths, each arc's delay taken as its net's resistance times
    # half the wire capacitance and the pins, which are most of the load on short nets
    for item in data:
        half_wire = item["arc_effective"] / 2
        item["capacitance_ratio"] = (half_wire @ capacitance + item["pins"]) / (half_wire @ kit_capacitance + item["pins"])
        item["kit_net_resistance"] = item["resistance_lengths"] @ kit_resistance + item["arc_vias"]

    def errors(resistance):
        medians = []
        for item in data:
            scale = item["capacitance_ratio"] * (item["resistance_lengths"] @ resistance + item["arc_vias"]) \
                / item["kit_net_resistance"]
            estimate = item["fixed"].copy()
            numpy.add.at(estimate, item["arc_paths"], item["arc_estimates"] * scale)
            timed = item["timed"]
            medians.append(float(numpy.median(numpy.abs(estimate[timed] / item["reference"][timed] - 1.0))))
        return medians

    # the worst layout decides, so that the table holds on each of them
    def error(resistance):
        medians = errors(resistance)
        return max(medians) + 1e-3 * sum(medians) / len(medians)

    resistance = numpy.clip(kit_resistance, r_low, r_high)
    start = errors(resistance)
    for _ in range(4):
        for index in range(len(used)):
            trials = []
            for value in numpy.linspace(r_low[index], r_high[index], 21):
                trial = resistance.copy()
                trial[index] = value
                trials.append((round(error(trial), 4), abs(numpy.log(value / kit_resistance[index])), value))
            resistance[index] = min(trials)[2]

    for layer, r, c in zip(used, resistance, capacitance):
        fitted_layers[layer] = (float(r), float(c))

    # single values for the placement estimate, as ratios of totals over the steiner lengths
    fitted_wires = {}
    for kind in ("signal", "clock"):
        r_old, c_old = wires[kind]
        steiner = steiner_resistance = total_resistance = total_capacitance = 0.0
        for work, extracted in layouts:
            clock_nets = set((work / "clock_nets.txt").read_text().split())
            placement = read_spef(work / "placement.spef")
            chosen = [name for name in extracted if ((name in clock_nets) == (kind == "clock"))
                      and placement.get(name, (0.0, 0.0))[0] > 0]
            if not chosen:
                raise MeasureError(f"no {kind} nets with a placement estimate")
            steiner += sum(placement[name][0] for name in chosen) / c_old
            steiner_resistance += sum(placement[name][1] for name in chosen) / 1e3 / r_old
            total_resistance += sum(extracted[name][1] for name in chosen) / 1e3
            total_capacitance += sum(extracted[name][0] for name in chosen)
        fitted_wires[kind] = (total_resistance / steiner_resistance, total_capacitance / steiner)
    return fitted_layers, vias, fitted_wires, used, start, errors(resistance)


def write_table(path, fitted, source, bands):
    layers, vias, wires, used = fitted[:4]
    kept = [layer for layer in layers if layer not in used]
    lines = [
        f"# generated by scripts/rc_fit.py from OpenRCX extraction of {source}, do not edit",
        f"# kohm/um and fF/um, with the kit's values on {' '.join(kept)} and on the vias",
    ]
    for layer in used:
        (r_low, r_high), (c_low, c_high) = bands[layer]
        lines.append(f"# band {layer} R {r_low:.6g} {r_high:.6g} C {c_low:.6g} {c_high:.6g}")
    for layer in LAYERS:
        if layer in layers:
            resistance, capacitance = layers[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    for via, resistance in vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.6g}")
    for kind in ("signal", "clock"):
        resistance, capacitance = wires[kind]
        lines.append(f"set_wire_rc -{kind} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    Path(path).write_text("\n".join(lines) + "\n")


def summary_line(name, result, kind):
    figures_of = result[kind]
    return (f"{name:<8} {kind:<13} {figures_of['delay_error']:6.1f} {figures_of['delay_bias']:+7.1f} "
            f"{figures_of['capacitance_error']:+7.1f} {figures_of['capacitance_pf'][0]:9.2f} "
            f"{figures_of['capacitance_pf'][1]:9.2f} {result['slack'][kind]:8.1f} {result['slack']['extracted']:8.1f}")


def reference_bands(arguments, work, extracted, kit):
    routed, via_resistance = routed_values(work, extracted)
    check_reference(via_resistance, kit[1])
    rules = read_rules_resistance(arguments.platform)
    layers = [layer for layer in routed if layer in kit[0] and layer in rules]
    return layer_bands(kit[0], rules, routed, layers), via_resistance, routed, rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--platform", type=Path, default=Path("build/audio_decoder/platform/platform.tcl"))
    parser.add_argument("--kit-table", type=Path, help="RC table of the kit, default rc_kit.tcl beside the platform")
    parser.add_argument("--table", type=Path, default=Path("flow/rc_table.tcl"))
    parser.add_argument("--spef", type=Path, help="extracted SPEF, written by extraction when missing")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--routing", type=Path, default=Path("flow/global_route.tcl"))
    parser.add_argument("--work", type=Path, default=Path("build/audio_decoder/correlation"))
    parser.add_argument("--paths", type=int, default=500)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--command", default="openroad -no_init -no_splash -exit",
                        help="timer that runs the measurement script, best the one that the flow estimates with")
    parser.add_argument("--check", action="store_true", help="measure the table against extraction, no fit")
    parser.add_argument("--source", help="layouts that the table is fitted on, as its header names them")
    parser.add_argument("--guides", type=Path, help="global route guides that the flow wrote for the routed DEF; "
                        "without them the measurement routes the placement again")
    parser.add_argument("--layout", nargs=3, action="append", default=[], metavar=("DEF", "SPEF", "GUIDES"),
                        help="another routed layout, its extracted SPEF and its guides, to fit on")
    arguments = parser.parse_args()

    spef = arguments.spef or arguments.work / "extracted.spef"
    arguments.kit_table = arguments.kit_table or arguments.platform.parent / "rc_kit.tcl"
    kit_table = arguments.kit_table
    header = "table    estimate      |delay|% bias%   cap%    est pF    ext pF  est WNS  ext WNS"
    try:
        if arguments.check:
            measure(arguments, arguments.table, arguments.work / "check", spef)
            extracted = read_spef(spef)
            kit = read_table(kit_table)
            _, via_resistance, routed, rules = reference_bands(arguments, arguments.work / "check", extracted, kit)
            result = figures(arguments.work / "check", extracted)
            faults = band_faults(arguments.table, kit[0], rules)
            print(header)
            for kind in ("placement", "global_route"):
                print(summary_line("table", result, kind))
            print(f"reference via resistance {1e3 * via_resistance:.1f} ohm, routed capacitance fF/um " +
                  " ".join(f"{layer} {values[1]:.3f}" for layer, values in routed.items()))
            for fault in faults:
                print(f"band: {fault}")
            route = result["global_route"]
            passed = (result["paths"] >= MINIMUM_PATHS and route["delay_error"] <= DELAY_ERROR_LIMIT
                      and abs(route["capacitance_error"]) <= CAPACITANCE_ERROR_LIMIT and not faults)
            print(f"RC_CORRELATION {'PASS' if passed else 'FAIL'} wire_delay_error={route['delay_error']:.1f}% "
                  f"total_capacitance_error={route['capacitance_error']:+.1f}% paths={result['paths']} "
                  f"outside_band={len(faults)}")
            return 0 if passed else 1

        layouts = [(arguments.def_file, spef, arguments.guides)] + [
            (Path(design), Path(extraction), Path(guides)) for design, extraction, guides in arguments.layout]
        kit = read_table(kit_table)
        works = [arguments.work / (f"kit_{index}" if len(layouts) > 1 else "kit") for index in range(len(layouts))]
        references = []
        bands = {}
        before = []
        measure_layouts(arguments, kit_table, [(design, guides, work, extraction)
                                               for (design, extraction, guides), work in zip(layouts, works)])
        for (design, extraction, _), work in zip(layouts, works):
            extracted = read_spef(extraction)
            references.append(extracted)
            before.append(figures(work, extracted))

            # over several layouts each band reaches from the kit's value to the farthest value of a layout
            for layer, ((r_low, r_high), (c_low, c_high)) in reference_bands(arguments, work, extracted, kit)[0].items():
                if layer in bands:
                    (r_low_all, r_high_all), (c_low_all, c_high_all) = bands[layer]
                    r_low, r_high = min(r_low, r_low_all), max(r_high, r_high_all)
                    c_low, c_high = min(c_low, c_low_all), max(c_high, c_high_all)
                bands[layer] = ((r_low, r_high), (c_low, c_high))
        fitted = fit(list(zip(works, references)), kit, bands)
        source = arguments.source or "the routed " + ", ".join(str(design) for design, _, _ in layouts)
        write_table(arguments.table, fitted, source, bands)

        def measure_all(suffix):
            folders = [arguments.work / (f"{suffix}_{index}" if len(layouts) > 1 else suffix)
                       for index in range(len(layouts))]
            measure_layouts(arguments, arguments.table, [(design, guides, work, extraction)
                                                         for (design, extraction, guides), work in zip(layouts, folders)])
            return [figures(work, extracted) for work, extracted in zip(folders, references)]

        after = measure_all("fitted")

        # the estimate is linear in the layer capacitances, so one more factor takes out what the fit left,
        # as far as the bands allow
        mean_error = sum(result["global_route"]["capacitance_error"] for result in after) / len(after)
        factor = 1.0 / (1.0 + mean_error / 100.0)
        layers, vias, wires, used = fitted[:4]
        for layer in used:
            resistance, capacitance = layers[layer]
            low, high = bands[layer][1]
            layers[layer] = (resistance, min(max(capacitance * factor, low), high))
        write_table(arguments.table, fitted, source, bands)
        after = measure_all("fitted")
    except ReferenceRejected as error:
        print(f"rc_fit: {error}")
        print("RC_CORRELATION FAIL reference rejected")
        return 1
    except (MeasureError, OSError, KeyError, ValueError) as error:
        print(f"rc_fit: {error}")
        print("RC_CORRELATION FAIL measurement did not run")
        return 1

    print(header)
    for index, (first, last) in enumerate(zip(before, after)):
        if len(after) > 1:
            print(f"layout {index}: {layouts[index][0]}")
        for kind in ("placement", "global_route"):
            print(summary_line("kit", first, kind))
            print(summary_line("fitted", last, kind))
    print("resistance fitted on the worst paths: median wire delay error by layout " +
          " ".join(f"{100 * value:.1f}%" for value in fitted[4]) + " before and " +
          " ".join(f"{100 * value:.1f}%" for value in fitted[5]) + " after, as the fit models it")
    print(f"wrote {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
