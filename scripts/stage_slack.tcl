source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(DESIGN_DEF)
set stage $::env(STAGE)

# clocks are ideal until the tree is built, and port budgets follow the tree from then on
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(RC_TABLE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# the layers of each stage as the flow sets them, because the layout tool prices estimated wires by them
if {$stage eq "place"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

switch $stage {
    place -
    cts {
        estimate_parasitics -placement
    }
    global_route {
        # the guides are the routes that the global route stage timed last, after its incremental reroute
        source $::env(ROUTING_SETTINGS)
        read_guides $::env(GUIDES)
        estimate_parasitics -global_routing
    }
    routed {
        # no extraction here, which would leave every via at 0 ohm without the kit's table
        if {![file exists $::env(EXTRACTED_SPEF)]} {
            error "no extracted SPEF $::env(EXTRACTED_SPEF)"
        }
        read_spef $::env(EXTRACTED_SPEF)
    }
    default {
        error "unknown stage $stage"
    }
}

set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "STAGE_SLACK %s %.2f %s" $stage [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
