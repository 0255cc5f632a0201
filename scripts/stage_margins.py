#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from rc_fit import MeasureError, read_config, routing_settings

STAGES = {
    "place": "3_place.def",
    "cts": "4_cts.def",
    "global_route": "5_1_global_route.def",
    "routed": "6_final.def",
}
OPENROAD = "openroad -no_init -no_splash -exit"


def read_margins(path):
    margins = {}
    text = Path(path).read_text()
    for stage in STAGES:
        if stage == "routed":
            continue
        match = re.search(rf"^set setup_margin_{stage} (-?[\d.]+)\s*$", text, re.M)
        if not match:
            raise MeasureError(f"{path}: no setup margin for {stage}")
        margins[stage] = float(match.group(1))
    return margins


def stage_slack(arguments, command, stage, design, work):
    config = read_config(arguments.config)
    routing = work / "routing.tcl"
    routing.write_text(routing_settings(arguments.routing, config))
    environment = dict(os.environ, FLOW_DIR=str(Path(__file__).resolve().parent.parent / "flow"),
                       PLATFORM_TCL=str(arguments.platform), THREADS=str(arguments.threads),
                       DESIGN_DEF=str(design), SDC_FILE=str(arguments.sdc), RC_TABLE=str(arguments.rc_table),
                       STAGE=stage, EXTRACTED_SPEF=str(arguments.spef), ROUTING_SETTINGS=str(routing),
                       MIN_ROUTING_LAYER=config["MIN_ROUTING_LAYER"], MAX_ROUTING_LAYER=config["MAX_ROUTING_LAYER"],
                       MIN_CLOCK_LAYER=config["MIN_CLOCK_LAYER"], GUIDES=str(arguments.guides))
    environment.pop("CORNERS", None)
    script = Path(__file__).resolve().parent / "stage_slack.tcl"
    result = subprocess.run(shlex.split(command) + [str(script)], capture_output=True, text=True, env=environment)
    (work / f"{stage}.log").write_text(result.stdout + result.stderr)
    match = re.search(rf"^STAGE_SLACK {stage} (-?[\d.]+) (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise MeasureError(f"{stage}: no slack measured by {command} (exit {result.returncode}), "
                           f"see {work / f'{stage}.log'}")
    return float(match.group(1)), match.group(2)


# a loss below zero means that the stage saw less slack than the routed design has
def losses(margins, slacks):
    routed = slacks["routed"][0]
    return {stage: slacks[stage][0] - routed for stage in margins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path, nargs="?", default=Path("build/audio_decoder/results"))
    parser.add_argument("--platform", type=Path, default=Path("build/audio_decoder/platform/platform.tcl"))
    parser.add_argument("--margins", type=Path, help="file with the stage margins, default the platform")
    parser.add_argument("--rc-table", type=Path, help="RC table of the stage estimates, default rc.tcl beside the platform")
    parser.add_argument("--spef", type=Path, help="extracted SPEF of the routed design, default targets/6_final.spef "
                        "beside the results")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--config", type=Path, default=Path("flow/config.mk"))
    parser.add_argument("--routing", type=Path, default=Path("flow/global_route.tcl"))
    parser.add_argument("--guides", type=Path, help="guides of the global route stage, default beside the results")
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=DEF", help="DEF of a stage")
    parser.add_argument("--work", type=Path, default=Path("build/audio_decoder/correlation/stages"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--command", default=OPENROAD,
                        help="timer of every stage and of the routed design, best the one that the flow estimates with")
    parser.add_argument("--compare-command", help="second timer, reported beside the first but not judged")
    arguments = parser.parse_args()

    arguments.margins = arguments.margins or arguments.platform
    arguments.rc_table = arguments.rc_table or arguments.platform.parent / "rc.tcl"
    arguments.spef = arguments.spef or arguments.results.parent / "targets" / "6_final.spef"
    arguments.guides = arguments.guides or arguments.results / "5_1_global_route.guide"
    designs = {stage: arguments.results / name for stage, name in STAGES.items()}
    for setting in arguments.stage:
        stage, _, path = setting.partition("=")
        if stage not in STAGES:
            parser.error(f"unknown stage {stage}")
        designs[stage] = Path(path)
    timers = {"judged": arguments.command}
    if arguments.compare_command:
        timers["compared"] = arguments.compare_command

    # the reference is the skew check's extraction, which has the kit's via resistances. an extraction here would
    # take 0 ohm vias from the technology lef, so a missing spef stops the check
    arguments.work.mkdir(parents=True, exist_ok=True)
    slacks = {}
    try:
        margins = read_margins(arguments.margins)
        if not arguments.spef.exists():
            raise MeasureError(f"missing {arguments.spef}, the extracted routed design that make clock_skew writes")
        for required in [arguments.platform, arguments.rc_table, arguments.sdc, arguments.guides, *designs.values()]:
            if not required.exists():
                raise MeasureError(f"missing {required}")
        for name, command in timers.items():
            work = arguments.work / name
            work.mkdir(exist_ok=True)
            slacks[name] = {stage: stage_slack(arguments, command, stage, design, work)
                            for stage, design in designs.items()}
    except (MeasureError, OSError, KeyError) as error:
        print(f"stage_margins: {error}")
        print("STAGE_MARGINS FAIL not measured")
        return 1

    for name, command in timers.items():
        print(f"{name} timer: {command}")
    judged = losses(margins, slacks["judged"])
    compared = losses(margins, slacks["compared"]) if "compared" in slacks else {}
    header = f"{'stage':<13} {'margin ps':>9}  {'WNS ps':>7} {'routed ps':>9} {'loss ps':>7}  result  {'flag':<13}"
    if compared:
        header += f"  {'compared:':<9} {'WNS ps':>7} {'routed ps':>9} {'loss ps':>7}  result"
    print(header.rstrip())
    results = []
    for stage, margin in margins.items():
        loss = judged[stage]
        flag = "margin>2*loss" if margin > 2 * loss else "-"
        line = (f"{stage:<13} {margin:9.1f}  {slacks['judged'][stage][0]:7.1f} {slacks['judged']['routed'][0]:9.1f} "
                f"{loss:7.1f}  {'PASS' if margin >= loss else 'FAIL':<6}  {flag:<13}")
        if compared:
            line += (f"  {'':<9} {slacks['compared'][stage][0]:7.1f} {slacks['compared']['routed'][0]:9.1f} "
                     f"{compared[stage]:7.1f}  {'PASS' if margin >= compared[stage] else 'FAIL'}")
        print(line.rstrip())
        results.append(f"{stage}={loss:.1f}/{margin:g}")
    for name in timers:
        print(f"routed worst endpoint, {name} timer: {slacks[name]['routed'][1]}")
    passed = all(margin >= judged[stage] for stage, margin in margins.items())
    print(f"judged on: {arguments.command}")
    print(f"STAGE_MARGINS {'PASS' if passed else 'FAIL'} loss/margin ps {' '.join(results)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
