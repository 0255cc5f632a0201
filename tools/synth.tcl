source $::env(PLATFORM_TCL)
set synth_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, standard cells first since the first library sets the time unit; the platform names the cells that
# synthesis leaves alone, which for a grade that reads slvt are all its slvt twins too
read_liberty -dont_use $synthesis_dont_use {*}$slow_libs
read_liberty {*}$macro_libs
set_tie_cells -high $tie_high -low $tie_low -per_port

# registers pair by name with the rtl and never hold a complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# the lane count is the sizing parameter; the default is the rtl's own
set rtl_parameters {}
if {[info exists ::env(ALLOCATION_LANES)]} {
    lappend rtl_parameters -parameter ALLOCATION_LANES=$::env(ALLOCATION_LANES)
}
read_rtl -top audio_decoder {*}$rtl_parameters {*}$::env(RTL_FILES)
link_design audio_decoder

# the unit clock gates are instantiated in the rtl and stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium -stages $synth_dir/stages
report_results
report_cell_usage -flat
write_netlist -flat $::env(SYNTH_NETLIST)
write_register_record -flat $synth_dir/registers.tsv
