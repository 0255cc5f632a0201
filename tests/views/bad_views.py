#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def drop_pin(text, name):
    return re.sub(rf"^\s*PIN {re.escape(name)}\s*$.*?^\s*END {re.escape(name)}\s*$\n", "", text, count=1,
                  flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--design", default="audio_decoder")
    parser.add_argument("--work", type=Path, default=Path("build/audio_decoder/views_check/bad"))
    arguments = parser.parse_args()
    design = arguments.design
    lef = f"{design}.lef"
    slow, fast = f"{design}_slow.lib", f"{design}_fast.lib"

    # each case: the file it spoils, the new text or None to remove it, and the line the check must print
    original_lef = (arguments.views / lef).read_text()
    cases = [
        ("pin", lef, drop_pin(original_lef, "m_axis_tdata[5]"),
         r"^FAIL  lef: 128 signal pins, missing \['m_axis_tdata\[5\]'\]"),
        ("size", lef, re.sub(r"SIZE (\S+) BY", r"SIZE 140 BY", original_lef, count=1), r"^FAIL  lef: size \(140\.0,"),
        ("fast", fast, (arguments.views / slow).read_text(), r"^fast +\S+ +hold .*FAIL$"),
        ("missing", f"{design}.spef", None, rf"^FAIL  {design}\.spef written"),
        ("missing_model", f"{design}_typical.lib", None, rf"^FAIL  {design}_typical\.lib written"),
    ]
    failures = 0
    for name, spoilt, text, expected in cases:
        if text is not None and text == (arguments.views / spoilt).read_text():
            print(f"{name}: the recipe changed nothing")
            failures += 1
            continue
        folder = arguments.work / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for view in arguments.views.iterdir():
            if view.name != spoilt:
                (folder / view.name).symlink_to(view.resolve())
        if text is not None:
            (folder / spoilt).write_text(text)
        result = subprocess.run([sys.executable, "scripts/check_views.py", str(folder), "--def", str(arguments.def_file),
                                 "--gds", str(arguments.gds), "--platform", str(arguments.platform),
                                 "--design", design, "--work", str(arguments.work / "check")],
                                capture_output=True, text=True)
        (arguments.work / f"{name}.log").write_text(result.stdout + result.stderr)
        found = re.search(expected, result.stdout, re.M)
        if result.returncode == 1 and found and "VIEWS FAIL" in result.stdout:
            print(f"{name}: rejected as expected ({found.group(0).strip()})")
        else:
            print(f"{name}: not rejected (exit {result.returncode}), see {arguments.work / f'{name}.log'}")
            failures += 1
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
