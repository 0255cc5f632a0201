source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# chains by location, then every endpoint must be timed
source $::env(FLOW_DIR)/scan_stitch.tcl

# spare cells, in a build that takes them, after the chains so that they stay off them
if {[info exists ::env(SPARE_CELLS)]} {
    source $::env(SPARE_CELLS)
}
global_connect
check_constraints -unconstrained_endpoints

# a buffer at every port that switches, so that no port meets logic directly; the scan outputs are constant
# under the case analysis of this stage, which buffer_ports leaves out, so they get theirs by hand
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain]
    set_dont_touch $buffer
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
