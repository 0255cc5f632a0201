source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source [file join [file dirname $::env(PLATFORM_TCL)] rc.tcl]
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

if {$::env(VIEW) eq "physical"} {
    # abstract, netlist and parasitics
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $filler_cells $views/$design.v
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views/$design.spef
    read_spef $views/$design.spef

    # each mode with its port budgets resolved against this layout's clock arrivals
    read_sdc -mode func $::env(CONSTRAINTS_DIR)/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode func $views/${design}_func.sdc

    # the shift mode needs a scene of its own before its budgets can find the clock arrivals
    set corner [lindex $corners 0]
    read_spef -name routed $views/$design.spef
    set_mode shift
    define_scene shift -mode shift -liberty [concat [set ${corner}_libs] [set ${corner}_macro_libs]] -spef routed
    read_sdc $::env(CONSTRAINTS_DIR)/shift.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode shift $views/${design}_shift.sdc
    return
}

# the model counts the driving cell of the clock ports into every arc, so the constraints are read without any
set corner [lindex $corners 0]
read_spef $views/$design.spef
set source [open $::env(CONSTRAINTS_DIR)/func.sdc]
set channel [file tempfile model_sdc]
puts $channel [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $channel
close $source
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
