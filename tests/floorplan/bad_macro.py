#!/usr/bin/env python3

import re
import subprocess
import sys
from pathlib import Path

build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/audio_decoder")
check_options = sys.argv[2:]
placed = (build / "results" / "3_place.def").read_text()
platform = build / "platform" / "platform.tcl"

# frame buffer back to R0, pins facing the west edge
flipped = re.sub(r"(u_frame_buffer\.u_macro fakeram7_2048x39 \+ FIXED \( \S+ \S+ \)) FN", r"\1 N", placed)

# exponent ram lifted into the clock root area
def lift(match):
    return f"{match.group(1)}( {match.group(2)} {int(match.group(3)) + 60000} )"
moved = re.sub(r"(u_exponent_ram\.u_macro fakeram_256x64 \+ FIXED )\( (\S+) (\S+) \)", lift, placed)

cases = [
    ("flipped", flipped, "FAIL  frame buffer mirrored, pins east"),
    ("moved", moved, "FAIL  clock root area free of macros"),
]
failures = 0
for name, text, expected in cases:
    if text == placed:
        print(f"{name}: the recipe changed nothing")
        failures += 1
        continue
    bad = build / "tests" / f"{name}.def"
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(text)
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", str(bad), "--platform", str(platform),
                             *check_options], capture_output=True, text=True)
    if result.returncode == 1 and expected in result.stdout:
        print(f"{name}: rejected as expected ({expected})")
    else:
        print(f"{name}: not rejected (exit {result.returncode})")
        print(result.stdout)
        failures += 1
sys.exit(1 if failures else 0)
