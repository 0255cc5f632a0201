SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl

# stop on any constraint that matches nothing and on defaults taken silently, and end on the stage's checks
RUN_LAYOUT = STAGE_SCRIPT=$(1) laypnr --no-guess -threads $(PNR_THREADS) -exit tools/layout_stage.tcl

EQUIVALENCE = python3 tools/equivalence.py

# the layout tool times the flow's own estimates for the RC correlation
ESTIMATE_TIMER = laypnr -threads 4 -exit
