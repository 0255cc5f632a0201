source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/checks.tcl
set_propagated_clock [all_clocks]

# cells and fill stand as in release 1.2, so nothing is placed or filled here
check_placement -verbose
check_supplies
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_final_drc.rpt

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $filler_cells $::env(RESULTS_DIR)/6_final.v

# timing on extracted wires, and the paths through the used spares
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_check_types -max_delay -min_delay -max_slew -max_capacitance -corner $corner -digits 1
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1
}

set handle [open $::env(ECO_PATCH)]
set patch [read $handle]
close $handle
set used {}
foreach item [dict get $patch connections] {
    if {[string match spare_* [dict get $item instance]]} {
        lappend used [dict get $item instance]
    }
}
set used [lsort -unique $used]
set used_outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
set used_inputs [get_pins -of_objects [get_cells $used] -filter "direction == input"]
foreach corner $corners {
    foreach delay {max min} {
        report_checks -path_delay $delay -through $used_outputs -corner $corner -group_path_count 5 -digits 1
        report_checks -path_delay $delay -to $used_inputs -corner $corner -group_path_count 5 -digits 1
    }
}
report_design_area
