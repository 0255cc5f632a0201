#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--results", type=Path, default=Path("build/audio_decoder/results"))
parser.add_argument("--platform", type=Path, default=Path("build/audio_decoder/platform/platform.tcl"))
parser.add_argument("--routed", default="6_final.def")
parser.add_argument("--spef", type=Path, required=True, help="extracted SPEF of the routed design")
parser.add_argument("--table", type=Path, default=Path("flow/rc_table.tcl"))
parser.add_argument("--work", type=Path, default=Path("build/audio_decoder/correlation/tests"))
parser.add_argument("--command", help="timer for the correlation measurement, as rc_fit.py takes it")
parser.add_argument("--cases", nargs="+", help="run only these cases")
arguments = parser.parse_args()
arguments.work.mkdir(parents=True, exist_ok=True)
routed = arguments.results / arguments.routed


def run(*command):
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check_correlation(spef, table, work):
    timer = ["--command", arguments.command] if arguments.command else []
    return run("scripts/rc_fit.py", routed, "--check", "--spef", spef, "--table", table,
               "--guides", arguments.results / "5_1_global_route.guide",
               "--platform", arguments.platform, "--work", work, *timer)


def rewrite_spef(target, change):
    # change(net, line) returns the line to write
    net = None
    with open(arguments.spef) as source, open(target, "w") as copy:
        for line in source:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            copy.write(change(net, line))


def scale_last(line, factor):
    words = line.split()
    return " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"]) + "\n"


def scaled_capacitance():
    spef = arguments.work / "capacitance_x1.3.spef"
    section = None

    def change(net, line):
        nonlocal section
        if line.startswith("*"):
            section = line.split()[0]
            return scale_last(line, 1.3) if section == "*D_NET" else line
        return scale_last(line, 1.3) if section == "*CAP" and line.strip() else line

    rewrite_spef(spef, change)
    code, output = check_correlation(spef, arguments.table, arguments.work / "scaled")
    match = re.search(r"^RC_CORRELATION FAIL .*total_capacitance_error=(\S+)%", output, re.M)
    return code != 0 and match and abs(float(match.group(1))) > 5.0, output


def missing_routed_design():
    code, output = run("scripts/rc_fit.py", arguments.work / "no_such.def", "--check", "--spef", arguments.spef,
                       "--table", arguments.table, "--platform", arguments.platform,
                       "--work", arguments.work / "missing")
    return code != 0 and "RC_CORRELATION FAIL" in output, output


def reference_without_vias():
    # a tenth of every resistance leaves the vias as little as an extraction without the kit's via values does
    spef = arguments.work / "resistance_x0.1.spef"
    section = None

    def change(net, line):
        nonlocal section
        if line.startswith("*"):
            section = line.split()[0]
            return line
        return scale_last(line, 0.1) if section == "*RES" and line.strip() else line

    rewrite_spef(spef, change)
    code, output = check_correlation(spef, arguments.table, arguments.work / "vias")
    return code != 0 and "without the kit's via resistance" in output, output


def table_outside_band():
    table = arguments.work / "m6_half_resistance.tcl"
    lines = []
    for line in arguments.table.read_text().splitlines():
        words = line.split()
        if words[:3] == ["set_layer_rc", "-layer", "M6"]:
            words[4] = f"{float(words[4]) * 0.5:.6g}"
            line = " ".join(words)
        lines.append(line)
    table.write_text("\n".join(lines) + "\n")
    code, output = check_correlation(arguments.spef, table, arguments.work / "band")
    match = re.search(r"^RC_CORRELATION FAIL .*outside_band=(\d+)", output, re.M)
    return code != 0 and match and int(match.group(1)) > 0 and "band: M6 R" in output, output


def platform_via_changed():
    table = arguments.work / "v2_changed.tcl"
    table.write_text(re.sub(r"^(set_layer_rc -via V2 -resistance) \S+", r"\1 0.001", arguments.table.read_text(),
                            flags=re.M))
    code, output = run("flow/platform.py", "--out", arguments.work / "platform", "--rc-table", table)
    return code != 0 and "changes the kit's via resistance on V2" in output, output


def slow_leaf():
    # the clock leaf net with the largest load, at 300 times its resistance, arrives far later than its neighbours
    names = {}
    leaf = None
    largest = 0.0
    with open(arguments.spef) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif line.startswith("*D_NET"):
                name = names.get(words[1], words[1])
                if re.fullmatch(r"clknet_leaf_\d+_core_clk", name) and float(words[2]) > largest:
                    leaf = words[1]
                    largest = float(words[2])
    if leaf is None:
        return False, "no clock leaf net in the SPEF"
    spef = arguments.work / "slow_leaf.spef"
    section = None

    def change(net, line):
        nonlocal section
        if line.startswith("*"):
            section = line.split()[0]
            return line
        return scale_last(line, 300.0) if net == leaf and section == "*RES" and line.strip() else line

    rewrite_spef(spef, change)
    skews = {}
    for label, parasitics in (("clean", arguments.spef), ("bad", spef)):
        code, output = run("scripts/clock_skew.py", routed, "--spef", parasitics, "--corners", "slow",
                           "--platform", arguments.platform, "--work", arguments.work / f"skew_{label}")
        match = re.search(r"^CLOCK_SKEW (PASS|FAIL) skew=(\S+)ps", output, re.M)
        if not match:
            return False, output
        skews[label] = (code, match.group(1), float(match.group(2)))
    bad_code, bad_verdict, bad_skew = skews["bad"]
    return bad_code != 0 and bad_verdict == "FAIL" and bad_skew > skews["clean"][2] + 20.0, output


def check_margins(margins, work):
    timer = ["--command", arguments.command] if arguments.command else []
    return run("scripts/stage_margins.py", arguments.results, "--platform", arguments.platform,
               "--margins", margins, "--spef", arguments.spef, "--stage", f"routed={routed}", "--work", work, *timer)


def zero_margins():
    margins = arguments.work / "zero_margins.tcl"
    text = arguments.platform.read_text()
    margins.write_text(re.sub(r"^(set setup_margin_\w+) .*$", r"\1 0", text, flags=re.M))
    code, output = check_margins(margins, arguments.work / "margins")
    return code != 0 and re.search(r"^STAGE_MARGINS FAIL .*\d", output, re.M), output


def missing_margin():
    margins = arguments.work / "no_cts_margin.tcl"
    text = arguments.platform.read_text()
    margins.write_text(re.sub(r"^set setup_margin_cts .*$", "", text, flags=re.M))
    code, output = check_margins(margins, arguments.work / "margins")
    return code != 0 and "no setup margin for cts" in output, output


def margin_below_loss():
    # the global route margin goes 1 ps under the loss that a first run measures with the platform's margins,
    # which that stage must pass for the case to show anything
    code, output = check_margins(arguments.platform, arguments.work / "margins")
    match = re.search(r"^STAGE_MARGINS \S+ .*\bglobal_route=(-?[\d.]+)/(-?[\d.]+)", output, re.M)
    if not match or float(match.group(1)) > float(match.group(2)):
        return False, output
    margins = arguments.work / "global_route_margin_below_loss.tcl"
    margin = float(match.group(1)) - 1.0
    margins.write_text(re.sub(r"^set setup_margin_global_route .*$", f"set setup_margin_global_route {margin:.1f}",
                              arguments.platform.read_text(), flags=re.M))
    code, output = check_margins(margins, arguments.work / "margins")
    row = re.search(r"^global_route +(?:\S+ +){4}(PASS|FAIL) ", output, re.M)
    return code != 0 and row and row.group(1) == "FAIL" and "STAGE_MARGINS FAIL" in output, output


cases = {
    "capacitance": ("extracted capacitance scaled by 1.3", scaled_capacitance),
    "routed": ("routed design missing", missing_routed_design),
    "vias": ("reference resistance cut to a tenth", reference_without_vias),
    "band": ("table with half the M6 resistance", table_outside_band),
    "platform": ("table with another V2 resistance", platform_via_changed),
    "leaf": ("clock leaf net with 300 times its resistance", slow_leaf),
    "zero_margins": ("stage margins of 0", zero_margins),
    "missing_margin": ("no margin for the clock tree stage", missing_margin),
    "margin_below_loss": ("global route margin 1 ps below its measured loss", margin_below_loss),
}
passed = failed = 0
for key, (label, case) in cases.items():
    if arguments.cases and key not in arguments.cases:
        continue
    ok, output = case()
    verdict = [line for line in output.splitlines() if re.match(r"^[A-Z_]+ (PASS|FAIL)", line)]
    if ok:
        passed += 1
        print(f"{label}: the check failed as expected ({verdict[-1] if verdict else 'no verdict line'})")
    else:
        failed += 1
        print(f"{label}: the check did not fail as expected")
        print(output)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
