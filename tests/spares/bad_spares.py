#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent.parent / "scripts" / "spare_cells.py"
CLUSTER = 0
PREFIX = f"spare_{CLUSTER}_"
TIE_NET = f"{PREFIX}low_"
MOVED_INPUT = (f"{PREFIX}nand2_0", "A")
USED_OUTPUT = (f"{PREFIX}inv_0", "Y")
UNGATED_FLOP = (f"{PREFIX}flop_0", "CLK")
CLUSTER_PIN = re.compile(rf"\(\s*{PREFIX}[a-z0-9]+_\d+\s+\S+\s*\)\s?")
MOVED_CLUSTER = 1
MOVED_PREFIX = f"spare_{MOVED_CLUSTER}_"
LOCATION = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def plain(name):
    return name.replace("\\", "")


def pin_pattern(instance, pin):
    return re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s?")


def section_of(line, current):
    words = line.split()
    if not words:
        return current
    if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS"):
        return None
    if words[0] in ("COMPONENTS", "NETS", "PINS"):
        return words[0]
    return current


# size of the cluster, a functional net and the net of the core_clk port
def survey(path):
    found = {"components": 0, "tie_nets": 0, "functional": None, "core_clk": None, "site": None}
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            section = section_of(line, section)
            text = line.strip()
            if section == "COMPONENTS" and text.startswith(f"- {PREFIX}"):
                found["components"] += 1
                location = LOCATION.search(text)
                if location and found["site"] is None:
                    found["site"] = (location.group(2), location.group(3))
            elif section == "PINS" and text.startswith("- core_clk "):
                net = re.search(r"\+\s*NET\s+(\S+)", text)
                found["core_clk"] = net.group(1) if net else None
            elif section == "NETS" and text.startswith(f"- {TIE_NET}"):
                found["tie_nets"] += 1
            elif section == "NETS" and found["functional"] is None:
                if text.startswith("- "):
                    statement = text
                elif statement is not None:
                    statement += " " + text
                if statement is not None and statement.endswith(";"):
                    name = statement.split()[1]
                    head = statement.split("+", 1)[0]
                    connections = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
                    if (not name.startswith("spare_") and "USE SIGNAL" in statement and len(connections) >= 2
                            and not any(instance == "PIN" or instance.startswith("spare_")
                                        for instance in connections)):
                        found["functional"] = name
                    statement = None
    return found


class Move:
    def __init__(self, instance, pin, net, connected=True):
        self.connected = connected
        self.pattern = pin_pattern(instance, pin)
        self.token = f"( {instance} {pin} ) "
        self.header = re.compile(rf"^(\s*-\s+{re.escape(net)})(\s|$)")
        self.removed = 0
        self.added = 0

    def edit(self, line):
        if self.pattern.search(line):
            line, count = self.pattern.subn("", line)
            self.removed += count
        match = self.header.match(line)
        if match:
            line = f"{match.group(1)} {self.token}{line[match.end(1):].lstrip()}"
            if not line.endswith("\n"):
                line += "\n"
            self.added += 1
        return line


class Removal:
    def __init__(self, found):
        self.found = found
        self.skipping = False
        self.dropped = 0

    def edit(self, line, section):
        text = line.strip()
        if self.skipping:
            self.skipping = not text.endswith(";")
            return ""
        if section == "COMPONENTS" and text.startswith("COMPONENTS "):
            return f"COMPONENTS {int(text.split()[1]) - self.found['components']} ;\n"
        if section == "NETS" and text.startswith("NETS "):
            return f"NETS {int(text.split()[1]) - self.found['tie_nets']} ;\n"
        if (section == "COMPONENTS" and text.startswith(f"- {PREFIX}")) or \
                (section == "NETS" and text.startswith(f"- {TIE_NET}")):
            self.skipping = not text.endswith(";")
            self.dropped += 1
            return ""
        if section == "NETS" and PREFIX in line:
            line = CLUSTER_PIN.sub("", line)
        return line


# every cell of one cluster stacked on another cluster's site, so that its own registers lose their spares
class Relocation:
    def __init__(self, site):
        self.site = site
        self.moved = 0

    def edit(self, line, section):
        if section == "COMPONENTS" and line.strip().startswith(f"- {MOVED_PREFIX}"):
            line, count = LOCATION.subn(lambda match: f"+ {match.group(1)} ( {self.site[0]} {self.site[1]} )", line)
            self.moved += count
        return line


def spoil(path, work, found):
    moves = {
        "input_moved": Move(*MOVED_INPUT, found["functional"]),
        "output_used": Move(*USED_OUTPUT, found["functional"], connected=False),
        "clock_ungated": Move(*UNGATED_FLOP, found["core_clk"]),
    }
    removal = Removal(found)
    relocation = Relocation(found["site"])
    outputs = {name: open(work / f"{name}.def", "w") for name in ["cluster_removed", "cluster_moved", *moves]}
    section = None
    with open(path) as handle:
        for line in handle:
            section = section_of(line, section)
            outputs["cluster_removed"].write(removal.edit(line, section))
            outputs["cluster_moved"].write(relocation.edit(line, section))
            for name, move in moves.items():
                outputs[name].write(move.edit(line) if section == "NETS" else line)
    for output in outputs.values():
        output.close()

    # a recipe that missed its target would test a clean layout. An open output may have no net to leave.
    broken = []
    if removal.dropped != found["components"] + found["tie_nets"] or removal.dropped == 0:
        broken.append(f"cluster_removed dropped {removal.dropped} statements")
    if relocation.moved != found["components"]:
        broken.append(f"cluster_moved moved {relocation.moved} cells")
    for name, move in moves.items():
        if move.removed > 1 or (move.connected and move.removed == 0) or move.added != 1:
            broken.append(f"{name} took {move.removed} pins off and put {move.added} on")
    return broken


def check(path, platform):
    return subprocess.Popen([sys.executable, str(CHECK), str(path), "--platform", str(platform)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    started = time.monotonic()

    if not arguments.def_file.is_file():
        print(f"BAD_SPARES FAIL no DEF at {arguments.def_file}")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)

    clean = check(arguments.def_file, arguments.platform)
    found = survey(arguments.def_file)
    if found["functional"] is None or found["core_clk"] is None or found["components"] == 0 or found["site"] is None:
        clean.communicate()
        print(f"no cluster {CLUSTER}, functional net or core_clk net in {arguments.def_file}: {found}")
        print("BAD_SPARES FAIL the layouts could not be spoilt")
        return 1
    broken = spoil(arguments.def_file, arguments.work, found)

    output = clean.communicate()[0]
    last = output.splitlines()[-1] if output.strip() else ""
    print(f"unspoilt: {last}")
    if clean.returncode != 0 or not last.startswith("SPARE_CELLS PASS"):
        print(output)
        print("BAD_SPARES FAIL the unspoilt layout does not pass, so rejections would prove nothing")
        return 1
    if broken:
        for text in broken:
            print(f"recipe: {text}")
        print("BAD_SPARES FAIL a spoilt layout was not written as intended")
        return 1

    functional = plain(found["functional"])
    cases = {
        "cluster_removed": f"cluster {CLUSTER} missing",
        "cluster_moved": "registers beyond",
        "input_moved": f"{MOVED_INPUT[0]} {MOVED_INPUT[1]} on net {functional}, not tied",
        "output_used": f"{USED_OUTPUT[0]} {USED_OUTPUT[1]} not open, on net {functional}",
        "clock_ungated": f"{UNGATED_FLOP[0]} {UNGATED_FLOP[1]} reaches port core_clk",
    }
    runs = {name: check(arguments.work / f"{name}.def", arguments.platform) for name in cases}
    rejected = 0
    for name, expected in cases.items():
        output = runs[name].communicate()[0]
        (arguments.work / f"{name}.log").write_text(output)
        lines = output.splitlines()
        last = lines[-1] if lines else ""
        named = any(expected in line for line in lines)
        if runs[name].returncode == 1 and last.startswith("SPARE_CELLS FAIL") and named:
            rejected += 1
            print(f"{name}: rejected, {expected}")
        else:
            print(f"{name}: not rejected for '{expected}' (exit {runs[name].returncode})")
            print(output)

    print(f"run time {time.monotonic() - started:.0f} s, spoilt copies in {arguments.work}")
    verdict = "PASS" if rejected == len(cases) else "FAIL"
    print(f"BAD_SPARES {verdict} {rejected} of {len(cases)} spoilt layouts rejected")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
