# the steps of a metal-only ECO: synthesis of the changed cone from the spare masters, and the layout sessions that
# connect the spares, route the changed nets with every other wire held, and read the result back
SYNTHESIZE_CONE = gatesyn tools/cone_synth.tcl
RUN_ECO_LAYOUT = STAGE_SCRIPT=$(1) laypnr --no-guess -threads $(PNR_THREADS) -exit tools/eco_stage.tcl
