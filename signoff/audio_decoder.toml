include = ["signoff/audio_decoder.limits.toml", "signoff/audio_decoder.common.toml"]
design = "design.json"

# the flow's build folder, which a scratch run can replace with -D build=FOLDER
[vars]
build = "build/audio_decoder"

[files]
synth = "$build/synth.v"
def = "$build/results/6_final.def"
gds = "$build/final.gds"

[power]
workload = "test=workload"
