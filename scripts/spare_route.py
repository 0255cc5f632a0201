#!/usr/bin/env python3
"""Routing of an ECO's changed nets with every other wire held, and the splice of their wires into the layout."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_widths(lef_path):
    widths = {}
    layer = None
    units = 1000
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def sections(text):
    """Start and end offsets of each top-level DEF section."""
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
        if match:
            end = text.index(f"\nEND {name}\n", match.end()) + 1
            found[name] = (match.start(), match.end(), end)
    return found


def split_entries(body):
    entries = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


def special_wiring(net_text, widths):
    """The regular wiring of a net as special wiring of the same shapes."""
    head, _, routing = net_text.partition("+ ROUTED")
    if not routing:
        return None
    routing = routing.rstrip().rstrip(";")
    statements = []
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.strip()
        if not words:
            continue
        layer = words.split()[0]
        rest = words[len(layer):].strip()
        rest = re.sub(r"^TAPER(RULE\s+\S+)?\s*", "", rest)
        width = widths[layer]
        points = []
        last = None
        cursor = 0
        via = None
        rect = None
        for match in POINT.finditer(rest):
            x, y, ext = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append((x, y))
            cursor = match.end()
            if rest[cursor:].lstrip().startswith("RECT"):
                numbers = [int(value) for value in re.findall(r"-?\d+", rest[cursor:].split(")")[0])]
                rect = numbers
                break
            if ext is not None:
                raise ValueError(f"extension in {head.split()[1]}")
        tail = rest[cursor:].strip()
        if rect is None and tail:
            via = tail.split()[0]
        if rect is not None:
            x, y = points[0]
            left, bottom, right, top = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            statements.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
            continue
        text = " ".join(f"( {x} {y} {width // 2} )" if len(points) > 1 else f"( {x} {y} )" for x, y in points)
        if via:
            text += f" {via}"
        statements.append(f"{layer} {width} {text}")
    return statements


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    changed = set(Path(arguments.nets).read_text().split())
    widths = read_widths(arguments.tech_lef)
    found = sections(text)
    nets_start, nets_body, nets_end = found["NETS"]
    kept = []
    held = []
    for name, entry in split_entries(text[nets_body:nets_end]):
        if name in changed or "+ ROUTED" not in entry:
            kept.append(entry)
            continue
        head = re.sub(r"\+ NONDEFAULTRULE \S+\s*", "", entry[:entry.index("+ ROUTED")])
        wiring = special_wiring(entry, widths)
        routes = [item for item in wiring if not item.startswith("+ RECT")]
        rects = [item for item in wiring if item.startswith("+ RECT")]
        body = head.rstrip()
        if routes:
            body += "\n      + ROUTED " + "\n      NEW ".join(routes)
        if rects:
            body += "\n      " + "\n      ".join(rects)
        held.append(body + " ;")
    special_start, special_body, special_end = found["SPECIALNETS"]
    count = int(re.match(r"SPECIALNETS (\d+)", text[special_start:]).group(1))
    result = (text[:special_start] + f"SPECIALNETS {count + len(held)} ;\n" + text[special_body:special_end]
              + "\n".join(held) + "\n" + text[special_end:nets_start] + f"NETS {len(kept)} ;\n" + "\n".join(kept)
              + "\n" + text[nets_end:])
    Path(arguments.out).write_text(result)
    print(f"hold: {len(held)} nets held as special wiring, {len(kept)} nets left to the router, "
          f"{len(changed)} of them changed")
    return 0


def splice(arguments):
    text = Path(arguments.def_file).read_text()
    routed = Path(arguments.routed).read_text()
    changed = set(Path(arguments.nets).read_text().split())
    found = sections(text)
    routed_sections = sections(routed)
    start, body, end = routed_sections["NETS"]
    routes = {name: entry for name, entry in split_entries(routed[body:end]) if name in changed}
    missing = sorted(name for name in changed if name not in routes)
    if missing:
        print(f"splice: {len(missing)} changed nets are not in the routed file, first {missing[0]}", file=sys.stderr)
        return 1

    # vias that the router made for the changed nets
    used_vias = set()
    for entry in routes.values():
        used_vias.update(re.findall(r"\)\s+(\w+)\s*$", entry, re.M))
        used_vias.update(re.findall(r"\)\s+(\w+)\s+(?=NEW|;)", entry))
    via_text = ""
    if "VIAS" in routed_sections:
        via_start, via_body, via_end = routed_sections["VIAS"]
        routed_vias = dict(split_entries(routed[via_body:via_end]))
        known = set()
        if "VIAS" in found:
            known = {name for name, _ in split_entries(text[found["VIAS"][1]:found["VIAS"][2]])}
        added = {name: entry for name, entry in routed_vias.items() if name in used_vias and name not in known}
        if added:
            if "VIAS" not in found:
                print("splice: the layout has no VIAS section for the router's new vias", file=sys.stderr)
                return 1
            via_start, via_body, via_end = found["VIAS"]
            count = int(re.match(r"VIAS (\d+)", text[via_start:]).group(1))
            text = (text[:via_start] + f"VIAS {count + len(added)} ;\n" + text[via_body:via_end]
                    + "\n".join(added.values()) + "\n" + text[via_end:])
            found = sections(text)
            via_text = f", {len(added)} new vias"

    start, body, end = found["NETS"]
    entries = split_entries(text[body:end])
    out = []
    replaced = 0
    for name, entry in entries:
        if name in changed:
            out.append(routes[name])
            replaced += 1
        else:
            out.append(entry)
    text = text[:body] + "\n".join(out) + "\n" + text[end:]
    Path(arguments.out).write_text(text)
    print(f"splice: {replaced} changed nets take the router's wires{via_text}")
    return 0


def release(arguments):
    """Held nets next to the violations that the router left, to be routed again with the changed ones."""
    report = Path(arguments.report).read_text()
    boxes = [tuple(float(value) for value in match)
             for match in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report)]
    named = set(re.findall(r"net:(\S+)", report))
    if not boxes:
        print("release: the report names no violation", file=sys.stderr)
        return 1
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    window = arguments.window * units
    windows = [(x1 * units - window, y1 * units - window, x2 * units + window, y2 * units + window)
               for x1, y1, x2, y2 in boxes]
    changed = Path(arguments.nets).read_text().split()
    start, body, end = sections(text)["SPECIALNETS"]
    released = set()
    for name, entry in split_entries(text[body:end]):
        if name in changed or "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
            continue
        if name in named:
            released.add(name)
            continue
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", entry):
            x, y = int(x), int(y)
            if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in windows):
                released.add(name)
                break
    if not released:
        print(f"release: no held net within {arguments.window} um of the {len(boxes)} violations", file=sys.stderr)
        return 1
    Path(arguments.nets).write_text("\n".join(changed + sorted(released)) + "\n")
    print(f"release: {len(released)} held nets within {arguments.window} um of {len(boxes)} violations are routed again")
    return 0


def read_guides(path):
    blocks = {}
    order = []
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            raise ValueError(f"{path} line {index + 2}: no guide block for {name}")
        end = lines.index(")", index + 2)
        blocks[name] = lines[index:end + 1]
        order.append(name)
        index = end + 1
    return blocks, order


def guides(arguments):
    """The base layout's guides with those of the rerouted nets in their place."""
    try:
        base, order = read_guides(arguments.base)
        routed, _ = read_guides(arguments.routed)
    except ValueError as error:
        print(f"guides: {error}", file=sys.stderr)
        return 1
    # a rerouted net without a new guide has lost every load and has no wires left
    changed = Path(arguments.nets).read_text().split()
    dropped = [name for name in changed if name not in routed and name in base]
    order = [name for name in order if name not in dropped]
    for name in changed:
        if name in routed:
            if name not in base:
                order.append(name)
            base[name] = routed[name]
    Path(arguments.out).write_text("\n".join(line for name in order for line in base[name]) + "\n")
    print(f"guides: {len(order)} nets, {sum(1 for name in changed if name in routed)} from the ECO's route, "
          f"{len(dropped)} without wires")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("hold", help="every unchanged net's wires as special wiring")
    first.add_argument("def_file")
    first.add_argument("--nets", required=True, help="the changed nets, one a line")
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice", help="the changed nets' wires into the layout")
    second.add_argument("def_file")
    second.add_argument("--routed", required=True, help="DEF of the routing session")
    second.add_argument("--nets", required=True)
    second.add_argument("--out", required=True)
    third = commands.add_parser("release", help="held nets next to the router's violations join the changed ones")
    third.add_argument("def_file", help="the held DEF of the routing session")
    third.add_argument("--report", required=True, help="the router's violation report")
    third.add_argument("--nets", required=True, help="the changed nets, extended in place")
    third.add_argument("--window", type=float, default=1.0, help="um around each violation")
    fourth = commands.add_parser("guides", help="the base guides with the rerouted nets' guides in their place")
    fourth.add_argument("base")
    fourth.add_argument("--routed", required=True, help="guides of the routing session")
    fourth.add_argument("--nets", required=True, help="the rerouted nets")
    fourth.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return {"hold": hold, "splice": splice, "release": release, "guides": guides}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
