include = ["signoff/audio_decoder_1ghz.limits.toml", "signoff/audio_decoder.common.toml"]
design = "$build/design.json"

# release 2.0: the 1 GHz grade of release 1.1. The patched sources of release 1.1, unchanged, built by the flow at
# the grade's period with its own platform; the design description differs from release 1.1's in the core period alone

# functional mode: scan_en held low by case analysis in the SDC, at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1ghz" }

# scan shift: both clocks at 5.0 ns, scan_en held high, as in the releases
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
build = "build/grade_1ghz"
start = "build/dialnorm"

[files]
synth = "$build/synth.v"
def = "$build/results/6_final.def"
gds = "$build/final.gds"

# the bench reads the patched cases of release 1.1
[power]
workload = "test=workload,cases=cases"

# the grade takes release 1.1's place in the chip floorplan: the same outline, ports, pins and pin order
[frozen]
start = "$start/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
