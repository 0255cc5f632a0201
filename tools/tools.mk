SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl

# the detailed router keeps to the layers of the global route that the flow timed and repaired against. with its
# own timing on it moved long nets of the worst paths to other layers, and the global-route estimate of their wire
# delay read 11% off extraction on the 10 um mesh, against 7% without (runs/rc_correlation.rst)
export DETAILED_ROUTE_ARGS = -no_timing

# stop on any constraint that matches nothing and on defaults taken silently, and end on the stage's checks
RUN_LAYOUT = STAGE_SCRIPT=$(1) laypnr --no-guess -threads $(PNR_THREADS) -exit tools/layout_stage.tcl

EQUIVALENCE = python3 tools/equivalence.py

# the layout tool times the flow's own estimates for the RC correlation
ESTIMATE_TIMER = laypnr -threads 4 -exit
