#!/usr/bin/env python3
"""Design description of a speed grade: a release's description with the grade's core clock period."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="design description of the release that the grade speeds up")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True, help="the grade's period of that clock, in ns")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        print(f"grade_design: {arguments.design} has no clock {arguments.clock}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
