#!/usr/bin/env python3

import subprocess
import sys
from pathlib import Path

work = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/power/tests")
work.mkdir(parents=True, exist_ok=True)


def cell(master, name):
    return f"  {master} {name} (.A(a), .Y(y));\n"


# eight RVT cells at the top and two copies of a block with two SLVT cells and a tap, so 4 of 12 are SLVT
block = "module block (a, y);\n  input a;\n  output y;\n"
block += cell("INVx1_ASAP7_75t_SL", "u_first") + cell("BUFx2_ASAP7_75t_SL", "u_second")
block += "  TAPCELL_ASAP7_75t_R u_tap ();\nendmodule\n"
top = "module top (a, y);\n  input a;\n  output y;\n  wire b;\n"
top += "".join(cell("INVx1_ASAP7_75t_R", f"\\u_inverter[{index}] ") for index in range(8))
top += "  block u_block_0 (.a(a), .y(b));\n  block \\u_block[1]  (.a(b), .y(y));\n"
top += "  fakeram7_256x32 u_macro (.clk(a));\nendmodule\n"
heavy = block + top

# one SLVT cell in each block instead of two
light = heavy.replace("BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L")

broken = heavy.replace("  block u_block_0", "  block u_block_0 (.a(a), .y(b)\n  garbage here")

cases = [
    ("slvt_heavy.v", heavy, 1, "SLVT_SHARE FAIL 33.33% (4 of 12)"),
    ("slvt_light.v", light, 0, "SLVT_SHARE PASS 16.67% (2 of 12)"),
    ("slvt_broken.v", broken, 1, "SLVT_SHARE FAIL cannot read"),
    ("slvt_missing.v", None, 1, "SLVT_SHARE FAIL cannot read"),
]
failures = 0
for name, text, expected_status, expected_line in cases:
    path = work / name
    if text is None:
        path.unlink(missing_ok=True)
    else:
        path.write_text(text)
    result = subprocess.run([sys.executable, "scripts/slvt_share.py", str(path)], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    last = lines[-1] if lines else ""
    if result.returncode == expected_status and last.startswith(expected_line):
        print(f"{name}: {last}")
    else:
        print(f"{name}: expected exit {expected_status} and '{expected_line}', got exit {result.returncode}")
        print(result.stdout + result.stderr)
        failures += 1

# leakage of each threshold voltage from a platform's typical libraries: a cell's states are averaged, so the RVT
# inverter counts 200 nW, and 8 of them 1.6 uW; the SLVT cells 2 x 1000 + 2 x 2000 nW
liberty = work / "leakage.lib"
liberty.write_text("""library (leakage) {
  leakage_power_unit : "1pW";
  cell (INVx1_ASAP7_75t_R) {
    leakage_power () { value : 100000; when : "A"; related_pg_pin : VDD; }
    leakage_power () { value : 0; when : "A"; related_pg_pin : VSS; }
    leakage_power () { value : 300000; when : "!A"; related_pg_pin : VDD; }
  }
  cell (INVx1_ASAP7_75t_SL) {
    leakage_power () { value : 1000000; }
  }
  cell (BUFx2_ASAP7_75t_SL) {
    leakage_power () { value : 2000000; }
  }
}
""")
platform = work / "leakage_platform.tcl"
platform.write_text(f"set typical_libs {{{liberty}}}\n")
no_libraries = work / "leakage_none.tcl"
no_libraries.write_text("set slow_libs {}\n")
leakage_cases = [
    (platform, "slvt_heavy.v", heavy, 1, "leakage at the typical corner, state mean of each cell's Liberty: "
                                        "R 1.60 uW, L 0.00 uW, SL 6.00 uW"),
    (platform, "slvt_light.v", light, 1, "SLVT_SHARE FAIL cannot read leakage: no leakage of BUFx2_ASAP7_75t_L"),
    (no_libraries, "slvt_heavy.v", heavy, 1, "SLVT_SHARE FAIL cannot read leakage"),
]
for platform_file, name, text, expected_status, expected_line in leakage_cases:
    path = work / name
    path.write_text(text)
    result = subprocess.run([sys.executable, "scripts/slvt_share.py", str(path), "--leakage", str(platform_file)],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode == expected_status and any(line.startswith(expected_line) for line in lines):
        print(f"{name} with {platform_file.name}: {expected_line}")
    else:
        print(f"{name} with {platform_file.name}: expected exit {expected_status} and '{expected_line}', "
              f"got exit {result.returncode}")
        print(result.stdout + result.stderr)
        failures += 1
sys.exit(1 if failures else 0)
