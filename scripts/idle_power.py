#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RATIO_LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
CORE_CLOCK = "core_clk"
SEED = "1"
BENCH_TOP = "audio_decoder_tb"
DUT_INSTANCE = "dut"
WINDOWS = ("busy", "idle")
TRAFFIC = ("s_axis_tvalid", "m_axis_tvalid")
ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SIMULATE = ROOT / "tools" / "simulate.sh"
RECORD = ROOT / "tools" / "activity.sh"


class CheckError(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def cell_models(folder):
    models = KIT / "verilog" / "stdcell"
    rvt = sorted(models.glob("asap7sc7p5t_*.v")) + [models / "empty.v"]
    if len(rvt) < 6 or not all(model.exists() for model in rvt):
        raise CheckError(f"cell models not found in {models}")

    # the kit models its RVT cells only, and the other flavours behave alike
    text = "\n".join(model.read_text() for model in rvt)
    text = re.sub(r"^primitive .*?^endprimitive\n?", "", text, flags=re.M | re.S)
    copies = []
    for flavour in ("L", "SL"):
        copy = folder / f"cells_{flavour}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        copies.append(copy)
    return rvt + copies


def figures(log):
    text = Path(log).read_text()
    values = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    return values, "BENCH PASS" in text


def saif_duration_ps(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"\(DURATION (\d+)\)", line.strip())
            if match:
                return int(match.group(1))
    raise CheckError(f"no duration in {path}")


def simulate(netlist, work, design, models):
    folder = work / "simulation"
    activity = work / "activity"
    for path in (folder, activity):
        shutil.rmtree(path, ignore_errors=True)
        path.mkdir(parents=True)
    copy = work / "netlist.v"
    shutil.copyfile(netlist, copy)
    described = json.loads(design.read_text())
    description = described["bench"]
    # the bench runs at the core period of the design that it describes, as the sign-off runs it
    periods = [clock["period_ns"] for clock in described["clocks"] if clock["port"] == CORE_CLOCK]
    if len(periods) != 1:
        raise CheckError(f"{design} gives no period of {CORE_CLOCK}")
    core_period_ns = periods[0]
    period = f"+period_ns={core_period_ns}"
    bench = ROOT / description["files"][0]
    workload = [entry.split() for entry in description["plusargs"] if entry.split()[0] == "+test=workload"]
    if len(workload) != 1:
        raise CheckError(f"{design} has no single +test=workload run")
    sources = cell_models(folder) + sorted(models.glob("*.sv")) + [copy, bench]
    files = folder / "files.f"
    files.write_text("\n".join(str(source) for source in sources) + "\n")

    # whole workload, which checks every output beat and prints the windows of this netlist
    log = folder / "workload.log"
    started = time.monotonic()
    status = run([SIMULATE, files, BENCH_TOP, SEED, log] + workload[0] + [period], folder / "workload.out")
    values, passed = figures(log)
    print(f"workload on the netlist: {time.monotonic() - started:.0f} s")
    if status != 0 or not passed:
        raise CheckError(f"workload run on the netlist failed (exit {status}), see {log}")
    windows = {}
    for window in WINDOWS:
        start, end = values.get(f"{window}_start_ns"), values.get(f"{window}_end_ns")
        if start is None or end is None or end <= start:
            raise CheckError(f"no {window} window printed, see {log}")
        windows[window] = (start, end)
    if windows["idle"][0] < windows["busy"][1]:
        raise CheckError(f"idle window {windows['idle']} starts before the busy window {windows['busy']} ends")

    # the same run again once per window, stopped at the window's end
    started = time.monotonic()
    jobs = {}
    for window, (start, end) in windows.items():
        command = [RECORD, files, BENCH_TOP, SEED, folder / f"{window}.log", f"{BENCH_TOP}.{DUT_INSTANCE}",
                   start * 1000, end * 1000, activity / f"{window}.saif"] + workload[0] + [period]
        output = open(folder / f"{window}.out", "w")
        jobs[window] = (subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=output,
                                         stderr=subprocess.STDOUT), output)
    statuses = {window: process.wait() for window, (process, output) in jobs.items()}
    for window, (process, output) in jobs.items():
        output.close()
        if statuses[window] != 0:
            raise CheckError(f"{window} activity run failed (exit {statuses[window]}), see {output.name}")
    print(f"window runs: {time.monotonic() - started:.0f} s")

    # the simulation stops at the last event before a window's end, at most a clock phase early
    for window, (start, end) in windows.items():
        duration = saif_duration_ps(activity / f"{window}.saif")
        if abs(duration - (end - start) * 1000) > core_period_ns * 1000:
            raise CheckError(f"{window} activity covers {duration} ps, not the window of {(end - start) * 1000} ps")
    return activity, windows


def check_traffic(activity):
    # both stream valids stay low through the idle window, and output beats leave in the busy one
    busy, _ = read_net_activity(activity / "busy.saif")
    idle, _ = read_net_activity(activity / "idle.saif")
    if any(name not in busy or name not in idle for name in TRAFFIC):
        raise CheckError(f"no activity of {' or '.join(TRAFFIC)} recorded")
    if any(int(idle[name][1]) for name in TRAFFIC):
        raise CheckError("stream traffic in the idle window")
    if not int(busy["m_axis_tvalid"][2]):
        raise CheckError("no output beats in the busy window")


def read_connections(netlist):
    text = re.sub(r"//[^\n]*", "", netlist.read_text())
    pins = {}
    ports = []
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            name = declaration.group(4)
            if declaration.group(2):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("module", "wire", "assign"):
            continue
        instance = cell.group(2).lstrip("\\")
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                # a bus pin, listed from its most significant bit
                parts = [part.strip() for part in expression.strip("{}").split(",")]
                for offset, part in enumerate(parts):
                    pins.setdefault(part.lstrip("\\"), []).append((instance, f"{pin}[{len(parts) - 1 - offset}]"))
            else:
                pins.setdefault(expression.lstrip("\\"), []).append((instance, pin))
    return pins, ports


def read_net_activity(path):
    activity = {}
    stack = []
    header = {}
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            stack.append(None)
        elif line == ")":
            if stack:
                stack.pop()
        elif line.startswith(("(DURATION ", "(TIMESCALE ")):
            key, value = line.strip("()").split(None, 1)
            header[key] = value
        elif stack and stack[-1] is None and [name for name in stack if name] == [BENCH_TOP, DUT_INSTANCE]:
            match = entry.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2, 3, 4)
    if "DURATION" not in header or not activity:
        raise CheckError(f"no activity of {BENCH_TOP}/{DUT_INSTANCE} in {path}")
    return activity, header


def pin_activity(netlist, source, target):
    # the simulation records nets, and the power analysis takes activity on pins only,
    # so every pin on a net is given the activity of that net
    pins, ports = read_connections(netlist)
    activity, header = read_net_activity(source)
    by_instance = {}
    missing = 0
    for net, connections in pins.items():
        values = activity.get(net)
        if values is None:
            if not re.match(r"^\d*'[bh]", net):
                missing += 1
            continue
        for instance, pin in connections:
            by_instance.setdefault(instance, []).append((pin, values))

    def escape(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    def line(name, values):
        return f"({escape(name)} (T0 {values[0]}) (T1 {values[1]}) (TZ 0) (TX 0) (TB 0) (TC {values[2]}))"

    output = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
              f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})", f"(DURATION {header['DURATION']})",
              f"(INSTANCE {BENCH_TOP}", f"(INSTANCE {DUT_INSTANCE}", "(NET"]
    output += [line(port, activity[port]) for port in ports if port in activity]
    output.append(")")
    for instance, entries in by_instance.items():
        output += [f"(INSTANCE {escape(instance)}", "(NET"] + [line(pin, values) for pin, values in entries]
        output += [")", ")"]
    output += [")", ")", ")"]
    target.write_text("\n".join(output) + "\n")
    return missing, len(pins)


def report_power(netlist, work, activity, platform, sdc, spef, layout):
    reports = work / "power"
    shutil.rmtree(reports, ignore_errors=True)
    reports.mkdir(parents=True)

    for window in WINDOWS:
        missing, nets = pin_activity(netlist, activity / f"{window}.saif", reports / f"{window}_pins.saif")
        if missing:
            print(f"note: {missing} of {nets} nets of the netlist have no activity in the {window} window")

    # without extracted parasitics the wires are estimated from the placement, which needs the layout
    environment = dict(os.environ, PLATFORM_TCL=str(platform), NETLIST=str(netlist), DESIGN_NAME="audio_decoder",
                       SDC_FILE=str(sdc), ACTIVITY_SCOPE=f"{BENCH_TOP}/{DUT_INSTANCE}")
    if spef:
        environment["SPEF_FILE"] = str(spef)
        command = ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit"]
    else:
        if not layout.is_file():
            raise CheckError(f"no parasitics given and no {layout} to estimate them from")
        environment["DEF_FILE"] = str(layout)
        command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit"]
    command.append(str(ROOT / "scripts" / "idle_power.tcl"))

    # the two windows are analysed side by side
    jobs = {}
    for window in WINDOWS:
        environment.update(SAIF_FILE=str(reports / f"{window}_pins.saif"), REPORT_FILE=str(reports / f"{window}.json"))
        log = open(reports / f"{window}.log", "w")
        jobs[window] = (subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                         env=dict(environment)), log)

    statuses = {window: process.wait() for window, (process, log) in jobs.items()}
    pins, ports = read_connections(netlist)
    loaded = {connection for net, connections in pins.items() if len(connections) > 1 or net in ports
              for connection in connections}
    results = {}
    for window, (process, log) in jobs.items():
        log.close()
        text = Path(log.name).read_text()
        if statuses[window] != 0 or re.search(r"^Error", text, re.M):
            raise CheckError(f"power analysis of the {window} window failed (exit {statuses[window]}), see {log.name}")

        # a driver with no load has no wire to extract, and every other driver must have its parasitics
        if spef:
            if not re.search(r"^Found \d+ unannotated drivers", text, re.M):
                raise CheckError(f"no parasitics annotation report, see {log.name}")
            listed = re.findall(r"^ (\S+)/([^/\s]+)$", text, re.M)
            missing = [f"{instance}/{pin}" for instance, pin in listed
                       if (re.sub(r"\\(.)", r"\1", instance), pin) in loaded]
            if missing:
                raise CheckError(f"{len(missing)} loaded drivers have no parasitics ({', '.join(missing[:3])}), "
                                 f"see {log.name}")
        counts = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
        if "saif" not in counts:
            raise CheckError(f"no activity annotation report for the {window} window, see {log.name}")
        share = 100.0 * counts["saif"] / sum(counts.values())

        path = reports / f"{window}.json"
        try:
            groups = json.loads(path.read_text())
            total = float(groups["Total"]["total"])
            macro = float(groups["Macro"]["total"])
        except (OSError, KeyError, TypeError, ValueError):
            raise CheckError(f"unreadable power report {path}")
        cells = (total - macro) * 1e3
        parts = ", ".join(f"{group.lower()} {float(groups[group]['total']) * 1e3:.4f}"
                          for group in ("Sequential", "Combinational", "Clock"))
        print(f"{window}: standard cells {cells:.4f} mW ({parts}), macros {macro * 1e3:.4f} mW not counted, "
              f"activity of {share:.1f}% of pins from simulation")
        if share < ANNOTATED_MIN_PCT:
            raise CheckError(f"{window} activity covers {share:.1f}% of pins, below {ANNOTATED_MIN_PCT:.0f}%")
        results[window] = cells
    return results


def main():
    parser = argparse.ArgumentParser(description="idle over sustained-decode standard-cell power")
    parser.add_argument("netlist", type=Path, help="routed netlist, such as results/6_final.v")
    parser.add_argument("--platform", type=Path, help="generated platform.tcl (default: beside the results folder)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc")
    parser.add_argument("--spef", type=Path,
                        help="typical parasitics of the netlist (default: signoff/parasitics/TT.spef beside the "
                             "results folder, else estimated from the DEF)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "power" / "idle_power")
    parser.add_argument("--activity", type=Path, help="use the busy.saif and idle.saif in this folder, no simulation")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="design description of the bench")
    parser.add_argument("--models", type=Path, default=ROOT / "sim", help="behavioural models of the macros")
    arguments = parser.parse_args()

    netlist = arguments.netlist.resolve()
    platform = arguments.platform or netlist.parent.parent / "platform" / "platform.tcl"
    spef = arguments.spef or netlist.parent.parent / "signoff" / "parasitics" / "TT.spef"
    if not arguments.spef and not spef.is_file():
        spef = None
    work = arguments.work.resolve()
    try:
        for path in [netlist, platform, arguments.sdc] + ([spef] if spef else []):
            if not path.is_file():
                raise CheckError(f"{path} not found")
        work.mkdir(parents=True, exist_ok=True)
        if arguments.activity:
            activity = arguments.activity.resolve()
            for window in WINDOWS:
                if not (activity / f"{window}.saif").is_file():
                    raise CheckError(f"no {window}.saif in {activity}")
            simulated = f"activity of {activity}"
        else:
            activity, windows = simulate(netlist, work, arguments.design, arguments.models)
            busy, idle = windows["busy"], windows["idle"]
            simulated = f"busy {busy[0]} to {busy[1]} ns, idle {idle[0]} to {idle[1]} ns of a passing workload run"
        check_traffic(activity)
        parasitics = f"parasitics {spef.name}" if spef else "estimated wires"
        power = report_power(netlist, work, activity, platform.resolve(), arguments.sdc.resolve(),
                             spef.resolve() if spef else None, netlist.with_suffix(".def"))
    except CheckError as error:
        print(f"IDLE_POWER FAIL cannot measure: {error}")
        return 1

    if power["busy"] <= 0:
        print(f"IDLE_POWER FAIL cannot measure: busy power {power['busy']:.4f} mW")
        return 1
    ratio = 100.0 * power["idle"] / power["busy"]
    verdict = "PASS" if ratio <= RATIO_LIMIT_PCT else "FAIL"
    print(f"IDLE_POWER {verdict} {ratio:.2f}% idle {power['idle']:.4f} mW busy {power['busy']:.4f} mW "
          f"({simulated}, {parasitics})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
