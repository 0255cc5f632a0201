import re
import sys

import pya

# run as: klayout -zz -r flow/gds.py -rd platform=PLATFORM_TCL -rd def_file=DEF -rd out_file=GDS -rd top=NAME
settings = {}
for line in open(platform).read().splitlines():
    match = re.match(r"^set (\w+) \{?([^}]*)\}?$", line)
    if match:
        settings[match.group(1)] = match.group(2).split()

kit = settings["platform_kit"][0]
technology = pya.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options

# the technology names its lef relative to the flow's own folder, so every lef is given here by its full path
options.lefdef_config.lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# cell views from the lef are dropped and replaced by the kit's layouts; vias made from the def stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["cell_gds"]:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# the kit ships no layout for the fakeram macros, so they stay empty cells that the checks take as black boxes
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if cell.name.startswith("fakeram"):
            print(f"gds: {cell.name} has no layout in the kit and stays a black box")
        else:
            missing.append(cell.name)
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]

# port shapes sit on the pin purpose only, so each is drawn on its metal too
pins = 0
for metal in range(1, 10):
    pin_layer = merged.find_layer(metal * 10 if metal > 1 else 19, 251)
    if pin_layer is None:
        continue
    drawn_layer = merged.layer(metal * 10 if metal > 1 else 19, 0)
    for shape in merged_top.shapes(pin_layer).each():
        merged_top.shapes(drawn_layer).insert(shape.polygon)
        pins += 1

# without time stamps, a rebuilt layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"gds: {out_file} with {merged.cells()} cells and {pins} port shapes drawn")
if missing or orphans:
    print("gds: cells without layout: " + " ".join(missing))
    print("gds: orphan cells: " + " ".join(orphans))
    sys.exit(1)
