source $::env(PLATFORM_TCL)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# only the changed nets are regular nets here; every other wire is special wiring, which the router keeps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1
global_route -verbose
write_guides $::env(RESULTS_DIR)/eco_global_route.guide

# the router's own settings are kept with the tools, see DETAILED_ROUTE_ARGS
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
write_def $::env(ROUTED_DEF)
