include = ["signoff/audio_decoder.limits.toml", "signoff/audio_decoder.common.toml"]
design = "$build/design.json"

# release 1.1: the dialnorm field of the status packet, patched into the routed release 1.0 layout

# functional mode: scan_en held low by case analysis in the SDC, at the release's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 5.0 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
build = "build/dialnorm"
start = "build/audio_decoder"

[files]
synth = "$build/synth.v"
def = "$build/results/6_final.def"
gds = "$build/final.gds"

# the bench reads the patched cases from the copy
[power]
workload = "test=workload,cases=cases"

# the patch adds five registers and five next-state cones and sweeps the gates that held the old bits at zero
[frozen]
start = "$start/results/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_49472_", "_49473_", "_49474_", "_49475_", "_49476_", "u_frame_parser.dialnorm*"]
reason = "the five NOR gates held status bits 23 to 19 at zero and drive nothing once those registers take dialnorm, so the patch sweeps them; the five dialnorm registers are new sinks on the leaves of the parser's clock gate"

# bounds on the patch, set from the change: ten register bits, five of them new, each with a cone of at most
# three gates ahead of its input, a few gates shared by them, and one gate swept for each of the five old bits
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

# about ten nets a bit: register input and output, cone, clock leaf, scan hop, and the nets of the swept gates
[[goal]]
figure = "nets_rerouted"
max = 120
