source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
set_propagated_clock [all_clocks]

# the router's own settings are kept with the tools, see DETAILED_ROUTE_ARGS
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
check_wiring

# asap7 has no antenna rules in its technology lef, so this check finds nothing to judge
check_antennas

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

# routed timing, after the database is written because extraction drops the router's patches
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_check_types -max_delay -min_delay -corner $corner -digits 1
}
report_checks -path_delay max -digits 1
