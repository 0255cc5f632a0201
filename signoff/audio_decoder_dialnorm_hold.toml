include = ["signoff/audio_decoder.limits.toml", "signoff/audio_decoder.common.toml"]
design = "$build/design.json"

# release 1.3: status bits 23 to 19 report the last nonzero dialnorm of the frame's service for the reserved code 0,
# made on release 1.2's routed layout from its spare cells and new metal only

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
build = "build/dialnorm_hold"
start = "build/spares"

[files]
synth = "$build/synth.v"
def = "$build/results/6_final.def"
gds = "$build/final.gds"

[power]
workload = "test=workload,cases=cases"

# release 1.3 takes release 1.2's masks below the metal that it changes: the same cells in the same places, fill
# included, the same clock tree, and the same outline, ports, pins and pin order
[frozen]
start = "$start/results/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# goals from the spare mapping, set before the first run: a metal-only change adds, removes, resizes and moves no
# cell. The nets to route were bounded from the first mapping by its 71 new nets (61 cells and 10 registers), the 17
# routed nets that it read, at most 3 tie nets in each of the 16 clusters that it used and 2 scan nets for each of the
# 10 registers. The mapping taken at last has 82 new nets, 15 read and 15 clusters, which would give 162; the first
# bound is kept
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 156
