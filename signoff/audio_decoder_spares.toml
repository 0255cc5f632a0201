include = ["signoff/audio_decoder.limits.toml", "signoff/audio_decoder.common.toml"]
design = "$start/design.json"

# release 1.2: the patched sources of release 1.1, unchanged, laid out again by the flow at the release's period with
# spare clusters in the base layers; the design description is release 1.1's

# functional mode: scan_en held low by case analysis in the SDC, at the release's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 5.0 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
build = "build/spares"
start = "build/dialnorm"

[files]
synth = "$build/synth.v"
def = "$build/results/6_final.def"
gds = "$build/final.gds"

# the bench reads the patched cases of release 1.1
[power]
workload = "test=workload,cases=cases"

# release 1.2 takes release 1.1's place in the chip floorplan: the same outline, ports, pins and pin order
[frozen]
start = "$start/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
