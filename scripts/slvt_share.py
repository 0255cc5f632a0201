#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SHARE_LIMIT_PCT = 28.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "specify", "defparam"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", re.S)


class InputError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_verilog(path):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        masters = Counter()
        # the first statement is the port list, the last is what follows the final semicolon
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance or not statement.endswith(")") or statement.count("(") != statement.count(")"):
                raise InputError(f"unparsed statement in module {name}: {' '.join(statement.split())[:80]}")
            masters[instance.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise InputError("no module found")

    # a hierarchical netlist counts each submodule once per instance, from the one module nobody instantiates
    instantiated = {master for masters in modules.values() for master in masters if master in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise InputError(f"expected one top module, found {len(tops)}")

    def flatten(name, depth=0):
        if depth > 64:
            raise InputError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return flatten(tops[0])


def read_def(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("no COMPONENTS section")
    expected = int(section.group(1))
    masters = Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {' '.join(words)[:80]}")
        masters[words[2]] += 1
    if sum(masters.values()) != expected:
        raise InputError(f"COMPONENTS declares {expected} entries but holds {sum(masters.values())}")
    return masters


def read_leakage(platform):
    """Leakage of each cell of the platform's typical libraries in nW: the mean over the states that its Liberty
    lists, each state summed over the supply pins."""
    text = Path(platform).read_text()
    match = re.search(r"^set typical_libs \{([^}]*)\}", text, re.M)
    if not match:
        raise InputError(f"{platform} names no typical libraries")
    leakage = {}
    for library in match.group(1).split():
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            liberty = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?', liberty)
        if not unit:
            raise InputError(f"{library}: leakage is not in pW")
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)", liberty, re.M | re.S):
            states = {}
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", cell.group(2)):
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                if not value:
                    raise InputError(f"{library}: a leakage group of {cell.group(1)} has no value")
                key = when.group(1) if when else ""
                states[key] = states.get(key, 0.0) + float(value.group(1))
            if states:
                leakage[cell.group(1)] = sum(states.values()) / len(states) / 1000.0
    if not leakage:
        raise InputError(f"no leakage found in the typical libraries of {platform}")
    return leakage


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a netlist or DEF")
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--leakage", metavar="PLATFORM",
                        help="also give each threshold voltage's leakage at the typical corner, from this platform.tcl")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    try:
        if not path.is_file():
            raise InputError("file not found")
        masters = read_def(path) if path.suffix.lower() == ".def" else read_verilog(path)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"SLVT_SHARE FAIL cannot read {path}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        flavour = STANDARD_CELL.search(master)
        if not flavour:
            others[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        else:
            flavours[flavour.group(1)] += count

    # tap, fill and decap cells have no threshold voltage that matters, so they stay out of both counts
    logic_cells = sum(flavours.values())
    if logic_cells == 0:
        print(f"SLVT_SHARE FAIL cannot read {path}: no standard-cell instances")
        return 1
    slvt = flavours["SL"]
    share = 100.0 * slvt / logic_cells

    print(f"flavours: R {flavours['R']}, L {flavours['L']}, SL {slvt}")
    if arguments.leakage:
        try:
            leakage = read_leakage(arguments.leakage)
        except (InputError, OSError) as error:
            print(f"SLVT_SHARE FAIL cannot read leakage: {error}")
            return 1
        totals = Counter()
        for master, count in masters.items():
            flavour = STANDARD_CELL.search(master)
            if not flavour or PHYSICAL_ONLY.match(master):
                continue
            if master not in leakage:
                print(f"SLVT_SHARE FAIL cannot read leakage: no leakage of {master} in the typical libraries")
                return 1
            totals[flavour.group(1)] += leakage[master] * count
        print(f"leakage at the typical corner, state mean of each cell's Liberty: R {totals['R'] / 1000:.2f} uW, "
              f"L {totals['L'] / 1000:.2f} uW, SL {totals['SL'] / 1000:.2f} uW")
    print(f"not counted: {physical} tap, fill and decap cells, "
          f"{sum(others.values())} other instances ({', '.join(sorted(others)) or 'none'})")
    verdict = "PASS" if share <= SHARE_LIMIT_PCT else "FAIL"
    print(f"SLVT_SHARE {verdict} {share:.2f}% ({slvt} of {logic_cells})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
