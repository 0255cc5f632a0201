source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(DESIGN_DEF)

# port budgets follow the tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set extracted $::env(EXTRACTED_SPEF)
if {![file exists $extracted]} {
    # the technology lef has no via resistance, so the extraction takes the kit's via values from here
    source [file join [file dirname $::env(PLATFORM_TCL)] rc_kit.tcl]
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $extracted
}
read_spef $extracted

# every register of the clock, the macros among them by their clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells [string map {\\ {}} [$inst getName]]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                dict set macro_pins [get_full_name $pin] $pin
            }
        }
    }
}
set sinks {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK)] -clock_pins -edge_triggered] {
    if {[dict exists $macro_pins [get_full_name $pin]]} {
        dict unset macro_pins [get_full_name $pin]
        lappend sinks [list macro $pin]
    } else {
        lappend sinks [list register $pin]
    }
}
# a macro that the clock does not reach stays a sink, with no arrival
dict for {name pin} $macro_pins {
    lappend sinks [list macro $pin]
}

set lines {}
foreach sink $sinks {
    lassign $sink kind pin
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend lines [join [list $kind [get_full_name $pin] $late $early] \t]
}
set channel [open $::env(LATENCY_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "clock latency: [llength $lines] sinks of $::env(CLOCK) in $::env(LATENCY_FILE)"
