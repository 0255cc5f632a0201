include = ["signoff/audio_decoder.limits.toml", "signoff/audio_decoder.common.toml"]
design = "design.json"

# the flow's build folder, which a scratch run can replace with -D build=FOLDER

# functional mode: scan_en held low by case analysis in the SDC, at the release's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 5.0 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
build = "build/audio_decoder"

[files]
synth = "$build/synth.v"
def = "$build/results/6_final.def"
gds = "$build/final.gds"

[power]
workload = "test=workload"
