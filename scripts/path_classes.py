#!/usr/bin/env python3
"""The worst setup paths of a layout stage at the slow corner, grouped by class, with the threshold voltages of
their cells."""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from rc_fit import MeasureError, read_config

ROOT = Path(__file__).resolve().parent.parent
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STAGE_FILES = {"place": "3_place.def", "cts": "4_cts.def", "routed": "6_final.def"}


def register_base(name):
    """A register or port with its bit indices and synthesis suffix taken off, and no pin."""
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit(name):
    return register_base(name).split(".")[0]


def vt(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise MeasureError(f"cell {cell} has no threshold voltage in its name")
    return VT_NAMES[match.group(1)]


def read_paths(text, count):
    paths = []
    for line in text.splitlines():
        if not line.startswith("PATH "):
            continue
        words = line.split()
        if len(words) not in (4, 5):
            raise MeasureError(f"unparsed line: {line}")
        cells = words[4].split(",") if len(words) == 5 else []
        paths.append((float(words[1]), words[2], words[3], cells))
    if "PATHS END" not in text:
        raise MeasureError("the timer did not finish its list of paths")
    if len(paths) < count:
        raise MeasureError(f"only {len(paths)} paths reported, {count} asked for")
    paths.sort(key=lambda path: path[0])
    return paths[:count]


def classify(paths):
    classes = defaultdict(list)
    for path in paths:
        slack, start, end, cells = path
        classes[(unit(start), register_base(end))].append(path)
    return classes


def report(paths, classes):
    lines = []
    total = Counter(vt(cell) for path in paths for cell in path[3])
    cells = sum(total.values())
    mix = ", ".join(f"{name} {100.0 * total[name] / cells:.1f}%" for name in VT_NAMES.values()) if cells else "none"
    lines.append(f"{len(paths)} worst setup paths, slack {paths[0][0]:+.1f} to {paths[-1][0]:+.1f} ps, "
                 f"{cells} cells: {mix}")
    lines.append(f"{'worst':>8} {'median':>8} {'paths':>5} {'RVT':>5} {'LVT':>5} {'SLVT':>5}  class (start unit -> endpoint)")
    for key, members in sorted(classes.items(), key=lambda item: item[1][0][0]):
        counts = Counter(vt(cell) for path in members for cell in path[3])
        share = {name: 100.0 * counts[name] / max(1, sum(counts.values())) for name in VT_NAMES.values()}
        lines.append(f"{members[0][0]:+8.1f} {statistics.median(path[0] for path in members):+8.1f} {len(members):5d} "
                     f"{share['RVT']:5.0f} {share['LVT']:5.0f} {share['SLVT']:5.0f}  {key[0]} -> {key[1]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=Path, help="results folder of the flow")
    parser.add_argument("--stage", default="place", choices=sorted(STAGE_FILES))
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--spef", type=Path, help="extracted parasitics, for the routed stage")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--command", required=True, help="the timer's command line, which takes the script last")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = arguments.results / STAGE_FILES[arguments.stage]
        for path in [design, arguments.platform, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not path.is_file():
                raise MeasureError(f"{path} not found")
        if arguments.stage == "routed" and not arguments.spef:
            raise MeasureError("the routed stage needs --spef")
        config = read_config(arguments.config)
        environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), PLATFORM_TCL=str(arguments.platform.resolve()),
                           THREADS=str(arguments.threads), DESIGN_DEF=str(design.resolve()),
                           SDC_FILE=str(arguments.sdc.resolve()), STAGE=arguments.stage,
                           RC_TABLE=str(arguments.platform.resolve().parent / "rc.tcl"),
                           EXTRACTED_SPEF=str(arguments.spef.resolve() if arguments.spef else ""),
                           MIN_ROUTING_LAYER=config["MIN_ROUTING_LAYER"],
                           MAX_ROUTING_LAYER=config["MAX_ROUTING_LAYER"], MIN_CLOCK_LAYER=config["MIN_CLOCK_LAYER"],
                           PATH_COUNT=str(arguments.count))
        environment.pop("CORNERS", None)
        script = Path(__file__).resolve().parent / "path_classes.tcl"
        result = subprocess.run(shlex.split(arguments.command) + [str(script)], capture_output=True, text=True,
                                env=environment, cwd=ROOT)
        (work / f"{arguments.stage}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise MeasureError(f"the timer failed (exit {result.returncode}), see {work / (arguments.stage + '.log')}")
        paths = read_paths(result.stdout, arguments.count)
        lines = report(paths, classify(paths))
    except MeasureError as error:
        print(f"PATH_CLASSES FAIL {error}")
        return 1
    (work / f"{arguments.stage}_classes.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
