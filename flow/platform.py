#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PRIMARY_VT = "R"
OTHER_VTS = ["L"]
CLOCK_VT = "L"
SLVT = "SL"

# speed grades: the threshold voltages that each reads beside RVT and LVT, and the fanout above which its repair buffers
# a net. The releases read RVT and LVT alone and cap no fanout. The 1 GHz grade admits SLVT where the specification's
# policy lets it, and caps fanout at 16: with SLVT drivers its worst paths kept nets of 18 to 62 pins, on which the
# global route's estimate of the wire to each load was 25% off (median) against the routed design, against 14% to
# 18% on nets of 17 pins or fewer, and the RC correlation missed (runs/grade_1ghz.rst)
GRADES = {"release": {"vts": [], "max_fanout": None}, "1ghz": {"vts": [SLVT], "max_fanout": 16}}

CLOCK_BUFFERS = ["BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f"]
CLOCK_INVERTERS = ["INVx8", "INVx11", "INVx13"]
HOLD_BUFFERS = ["BUFx2", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
FILLERS = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

# stock kit bars, kept as they are
STOCK_BARRED = [r".*x1p.*", r".*xp.*", r"SDF.*", r"ICG.*"]

# no scan twin, or not wanted in this design
DESIGN_BARRED = [r"DFFHQx4", r"DFFLQ.*", r"DHL.*", r"DLL.*"]

# SLVT policy of the 1 GHz grade. Synthesis maps with RVT and LVT as for the releases, so that SLVT comes only from
# timing repair in the layout, which changes only cells on paths short of the stage's margin. Even there no
# register, clock gate, clock-tree cell, hold buffer, tie, tap or filler takes SLVT: registers and gates leak in
# every idle cycle, the tree keeps one threshold voltage, and a hold buffer is there to be slow
SLVT_BARRED = [r"DFF.*", r"SDF.*", r"ICG.*", r"DHL.*", r"DLL.*", r"TIEHI.*", r"TIELO.*", r"TAPCELL.*", r"FILLER.*",
               r"DECAP.*", r"HB\d.*"]

# the frame buffer's macro comes first: releases 1.x and 2.0 take the 2048-deep one, the square-slot derivative the
# 256 x 256 one, which its memory list names
FRAME_BUFFERS = ["fakeram7_2048x39", "fakeram7_256x256"]
OTHER_MACROS = ["fakeram_256x128", "fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"]

LIBRARY_GROUPS = [
    ("AO", "211120", True),
    ("INVBUF", "220122", True),
    ("OA", "211120", True),
    ("SEQ", "220123", False),
    ("SIMPLE", "211120", True),
]

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# margins in ps, see the comments written with them
SETUP_MARGINS = {"place": 60, "cts": 40, "global_route": 20}

# asap7 M8 and M9 from the kit's extraction rules, missing in its setRC.tcl
TOP_LAYER_RESISTANCE = {"M8": 8.4e-3, "M9": 8.9e-3}


def liberty_file(kit, group, date, gzipped, vt, corner):
    name = f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib"
    return kit / "lib" / "NLDM" / (name + (".gz" if gzipped else ""))


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def base_name(cell):
    return cell.rsplit("_ASAP7_75t_", 1)[0]


def full_name(base, vt):
    return f"{base}_ASAP7_75t_{vt}"


def read_kit_rc(kit):
    layers = []
    vias = []
    wires = {}
    for line in (kit / "setRC.tcl").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers.append((options["-layer"], float(options["-resistance"]), float(options["-capacitance"])))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias.append((options["-via"], float(options["-resistance"])))
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


def read_rc_table(path):
    layers = {}
    vias = {}
    wires = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        first = 2 if words[0] == "set_wire_rc" else 1
        options = dict(zip(words[first::2], words[first + 1::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc" and "-resistance" in options:
            wires[words[1].lstrip("-")] = (float(options["-resistance"]), float(options["-capacitance"]))
        else:
            sys.exit(f"platform: {path}: unknown line: {line}")
    return layers, vias, wires


def write_rc(kit, out, table_path):
    layers, vias, wires = read_kit_rc(kit)
    rc = [
        "# generated by flow/platform.py from the kit's setRC.tcl, do not edit",
        "# the kit's values, kept beside the fitted table for comparison and for the via values of extraction",
        "",
    ]
    for layer, resistance, capacitance in layers:
        rc.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    for layer, resistance in TOP_LAYER_RESISTANCE.items():
        rc.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance 1e-10")
    for via, resistance in vias:
        rc.append(f"set_layer_rc -via {via} -resistance {resistance:.6g}")
    rc.append(f"set_wire_rc -signal -resistance {wires['signal'][0]:.6g} -capacitance {wires['signal'][1]:.6g}")
    rc.append("# the tree is routed on M5 and up, not at the kit's mixed clock value")
    rc.append("set_wire_rc -clock -layer M5")
    rc.append("")
    (out / "rc_kit.tcl").write_text("\n".join(rc))

    # the fitted table, checked against the kit's layers and vias
    if not table_path.exists():
        sys.exit(f"platform: missing RC table {table_path}")
    fitted_layers, fitted_vias, fitted_wires = read_rc_table(table_path)
    expected = [layer for layer, _, _ in layers] + list(TOP_LAYER_RESISTANCE)
    missing = [layer for layer in expected if layer not in fitted_layers]
    missing += [kind for kind in ("signal", "clock") if kind not in fitted_wires]
    if missing:
        sys.exit(f"platform: {table_path} has no values for {' '.join(missing)}")

    # the extractor takes via resistance from the cut layers that the table sets, so the table must keep the kit's
    changed = [via for via, resistance in vias if abs(fitted_vias.get(via, -1.0) - resistance) > 1e-9]
    if changed:
        sys.exit(f"platform: {table_path} changes the kit's via resistance on {' '.join(changed)}")
    source = os.path.relpath(table_path, Path(__file__).resolve().parent.parent)
    rc = [
        f"# generated by flow/platform.py from {source}, do not edit",
        "",
    ]
    rc += [line for line in table_path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    rc.append("")
    (out / "rc.tcl").write_text("\n".join(rc))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--rc-table", default=str(Path(__file__).resolve().parent / "rc_table.tcl"))
    parser.add_argument("--grade", default="release", choices=sorted(GRADES))
    parser.add_argument("--frame-buffer", default=FRAME_BUFFERS[0], choices=FRAME_BUFFERS)
    arguments = parser.parse_args()
    macros = [arguments.frame_buffer] + OTHER_MACROS

    kit = Path(arguments.kit)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    grade = GRADES[arguments.grade]
    vts = [PRIMARY_VT] + OTHER_VTS + grade["vts"]
    libraries = {}
    for role, corner in CORNERS.items():
        libraries[role] = [liberty_file(kit, group, date, gz, vt, corner)
                           for vt in vts for group, date, gz in LIBRARY_GROUPS]
    macro_libraries = [kit / "lib" / "NLDM" / f"{name}.lib" for name in macros]
    missing = [path for paths in libraries.values() for path in paths if not path.exists()]
    missing += [path for path in macro_libraries if not path.exists()]
    if missing:
        sys.exit("platform: missing kit files: " + " ".join(map(str, missing)))

    # dont-use list from the slow libraries
    cells = sorted({cell for path in libraries["slow"] for cell in cell_names(path)})
    hold_names = {full_name(base, PRIMARY_VT) for base in HOLD_BUFFERS}
    barred = []
    for cell in cells:
        base = base_name(cell)
        if cell in hold_names:
            continue
        if any(re.fullmatch(pattern, base) for pattern in STOCK_BARRED + DESIGN_BARRED):
            barred.append(cell)
        elif cell.endswith(f"_{SLVT}") and (any(re.fullmatch(pattern, base) for pattern in SLVT_BARRED)
                                            or base in CLOCK_BUFFERS + CLOCK_INVERTERS):
            barred.append(cell)
    slvt_cells = [cell for cell in cells if cell.endswith(f"_{SLVT}")]
    synthesis_barred = sorted(set(barred + slvt_cells))

    clock_cells = [full_name(base, CLOCK_VT) for base in CLOCK_BUFFERS + CLOCK_INVERTERS]
    hold_cells = sorted(hold_names)
    filler_cells = [full_name(base, vt) for vt in vts for base in FILLERS]
    for cell in clock_cells + hold_cells:
        if cell not in cells:
            sys.exit(f"platform: {cell} is not in the kit")

    cell_lefs = [kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    macro_lefs = [kit / "lef" / f"{name}.lef" for name in macros]
    gds = [kit / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in vts]

    lines = [
        "# generated by flow/platform.py from the installed asap7 kit, do not edit",
        f"set platform_kit {kit}",
        f"set tech_lef {kit / 'lef' / 'asap7_tech_1x_201209.lef'}",
        f"set cell_lefs {tcl_list(map(str, cell_lefs))}",
        f"set macro_lefs {tcl_list(map(str, macro_lefs))}",
        f"set cell_gds {tcl_list(map(str, gds))}",
        f"set macro_libs {tcl_list(map(str, macro_libraries))}",
    ]
    for role in CORNERS:
        lines.append(f"set {role}_libs {tcl_list(map(str, libraries[role]))}")

    # the timer takes each library once, so every corner but the first reads a renamed copy of the typical macro views
    first_role = next(iter(CORNERS))
    lines.append(f"set {first_role}_macro_libs {tcl_list(map(str, macro_libraries))}")
    for role in list(CORNERS)[1:]:
        copies = []
        for path, name in zip(macro_libraries, macros):
            copy = out / f"{name}_{role}.lib"
            text = path.read_text()
            copy.write_text(text.replace(f"library({name})", f"library({name}_{role})", 1))
            copies.append(copy)
        lines.append(f"set {role}_macro_libs {tcl_list(map(str, copies))}")
    lines += [
        f"set rcx_rules {kit / 'rcx_patterns.rules'}",
        f"set make_tracks {kit / 'openRoad' / 'make_tracks.tcl'}",
        "set site asap7sc7p5t",
        f"set tap_cell {full_name('TAPCELL', PRIMARY_VT)}",
        f"set tie_high {{{full_name('TIEHIx1', PRIMARY_VT)} H}}",
        f"set tie_low {{{full_name('TIELOx1', PRIMARY_VT)} L}}",
        "",
    ]
    if SLVT in vts:
        lines += [
            "# slvt is read: timing repair may take the slvt twin of a logic cell on a path short of its margin,",
            "# while synthesis maps with rvt and lvt alone, which holds slvt to the cones of the worst paths",
            f"set dont_use {tcl_list(barred)}",
            f"set synthesis_dont_use {tcl_list(synthesis_barred)}",
        ]
    else:
        lines += [
            "# no slvt library is read, which holds slvt far below its 28% cap;",
            "# lvt stays free for the paths that need it",
            f"set dont_use {tcl_list(barred)}",
            "set synthesis_dont_use $dont_use",
        ]
    lines += [
        "",
        "# one vt for the whole tree so that the branches derate alike",
        f"set clock_buffers {tcl_list(full_name(base, CLOCK_VT) for base in CLOCK_BUFFERS)}",
        f"set clock_inverters {tcl_list(full_name(base, CLOCK_VT) for base in CLOCK_INVERTERS)}",
        "",
        "# the hb cells stay free of the stock xp bar because they are the cheapest delay",
        f"set hold_buffers {tcl_list(hold_cells)}",
        f"set filler_cells {tcl_list(filler_cells)}",
        "",
        "# setup margins in ps, each the slack that its stage must keep above zero",
        "# placement has ideal clocks and steiner wires, so it carries the tree's skew and detours too",
        f"set setup_margin_place {SETUP_MARGINS['place']}",
        "# after the tree only routing detours and coupling are still unknown",
        f"set setup_margin_cts {SETUP_MARGINS['cts']}",
        "# global route already has the layers, and only detailed routing and extraction remain",
        f"set setup_margin_global_route {SETUP_MARGINS['global_route']}",
        "",
    ]
    if grade["max_fanout"]:
        lines += [
            "# repair buffers every net whose fanout is above this, so that no worst path keeps a net of many pins",
            f"set max_fanout {grade['max_fanout']}",
            "",
        ]
    (out / "platform.tcl").write_text("\n".join(lines))

    write_rc(kit, out, Path(arguments.rc_table))

    print(f"platform: grade {arguments.grade}, {len(barred)} dont-use entries ({len(synthesis_barred)} in synthesis), "
          f"{len(clock_cells)} clock cells, "
          f"{len(hold_cells)} hold buffers, {len(filler_cells)} fillers in {out}")


if __name__ == "__main__":
    main()
