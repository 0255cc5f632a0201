#!/usr/bin/env python3

import re
import subprocess
import sys
from pathlib import Path

build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/audio_decoder")
check_options = sys.argv[2:]
placed = (build / "results" / "3_place.def").read_text()
platform = build / "platform" / "platform.tcl"


# the check's own options name the plan; the square-slot derivative (release 3.0) has bad inputs of its own
plan = check_options[check_options.index("--plan") + 1] if "--plan" in check_options else "release"


# a macro's placement rewritten: move(x, y, orientation) gives the new ones, in database units
def replace_macro(text, instance, master, move):
    def rewrite(match):
        x, y, orientation = move(int(match.group(2)), int(match.group(3)), match.group(4))
        return f"{match.group(1)}( {x} {y} ) {orientation}"
    pattern = rf"({re.escape(instance)} {master} \+ FIXED )\( (\S+) (\S+) \) (\S+)"
    return re.sub(pattern, rewrite, text)


def macro_at(text, instance, master):
    match = re.search(rf"{re.escape(instance)} {master} \+ FIXED \( (\S+) (\S+) \)", text)
    return int(match.group(1)), int(match.group(2))


def square_cases():
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
    from check_floorplan import read_platform, read_sizes
    sizes = read_sizes(read_platform(platform))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", placed).group(1))
    width = lambda master: round(sizes[master][0] * units)
    exponent, pointer = r"u_exponent_ram.u_macro", r"u_pointer_ram.u_macro"
    banks = [r"u_fft_bank\[0\].u_sram.u_macro", r"u_fft_bank\[1\].u_sram.u_macro"]
    delays = [r"u_delay_line\[0\].u_sram.u_macro", r"u_delay_line\[1\].u_sram.u_macro"]

    # a die one micron wider than the slot
    wide = re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                  lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + units} {match.group(2)} )", placed)

    # the north pair's columns swapped: the exponent ram, with more inputs, inside with its pins on the pointer
    # ram's back, the gap kept
    exponent_x, _ = macro_at(placed, exponent, "fakeram_256x64")
    pointer_x, _ = macro_at(placed, pointer, "fakeram7_256x32")
    swapped = replace_macro(placed, pointer, "fakeram7_256x32", lambda x, y, o: (exponent_x, y, o))
    swapped = replace_macro(swapped, exponent, "fakeram_256x64", lambda x, y, o: (
        pointer_x + width("fakeram7_256x32") - width("fakeram_256x64"), y, o))

    # the fft banks moved west by the pair rows: the south pair's gap is the two halos, with no rows between
    rows = round(2 * units)
    no_rows = placed
    for bank in banks:
        no_rows = replace_macro(no_rows, bank, "fakeram7_128x64", lambda x, y, o: (x - rows, y, o))

    # frame buffer back to R0, pins facing the west edge
    flipped = replace_macro(placed, "u_frame_buffer.u_macro", "fakeram7_256x256", lambda x, y, o: (x, y, "N"))

    # the southern delay line in the northern one's column on the east edge: not staggered
    east_x, _ = macro_at(placed, delays[0], "fakeram_256x128")
    unstaggered = replace_macro(placed, delays[1], "fakeram_256x128", lambda x, y, o: (east_x, y, o))

    # output pins lifted into the north half
    def lift_pin(match):
        return f"{match.group(1)}( {match.group(2)} {int(match.group(3)) + 80 * units} )"
    outputs_north = re.sub(r"(- m_axis_\S+ \+ NET .*?\+ (?:PLACED|FIXED) )\( (\S+) (\S+) \)", lift_pin, placed,
                           flags=re.S)

    # exponent ram lifted into the clock root area
    moved = replace_macro(placed, exponent, "fakeram_256x64", lambda x, y, o: (x, y + 14 * units, o))

    return [
        ("square_wide", wide, "FAIL  slot: die width"),
        ("square_swapped", swapped, "FAIL  north pair order"),
        ("square_no_rows", no_rows, "FAIL  south pair gap"),
        ("square_flipped", flipped, "FAIL  frame buffer mirrored, pins east"),
        ("square_unstaggered", unstaggered, "FAIL  delay lines staggered"),
        ("square_outputs_north", outputs_north, "FAIL  output stream"),
        ("square_moved", moved, "FAIL  clock root area free of macros"),
    ]


if plan == "square":
    cases = square_cases()
else:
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
