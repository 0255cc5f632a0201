#!/usr/bin/env python3
"""Copy of the design sources with ECO patches applied in turn, and its design description."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "tb", "model", "tests", "sim", "doc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", type=Path, nargs="+", help="patches, each applied on the result of those before it")
    parser.add_argument("--out", type=Path, required=True, help="folder of the patched copy")
    parser.add_argument("--design", type=Path, required=True, help="design description of the patched copy")
    arguments = parser.parse_args()

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    arguments.out.mkdir(parents=True)
    for source in SOURCES:
        if Path(source).is_dir():
            shutil.copytree(source, arguments.out / source, symlinks=True)
        else:
            shutil.copy2(source, arguments.out / source)

    # a hunk that does not apply exactly stops the build
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(arguments.out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        rejects = list(arguments.out.rglob("*.rej"))
        if result.returncode or rejects:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco_tree: {patch} does not apply", file=sys.stderr)
            return 1

    # paths from the project's root, and the cases of the copy for the bench
    design = json.loads((arguments.out / "design.json").read_text())
    prefix = arguments.out.as_posix()
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={prefix}/tests/cases" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = f"{prefix}/{design[key]}"
    arguments.design.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
