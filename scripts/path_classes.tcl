# the worst setup paths of a layout stage at the slow corner, each with its slack and the cells along it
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
    routed {
        if {![file exists $::env(EXTRACTED_SPEF)]} {
            error "no extracted SPEF $::env(EXTRACTED_SPEF)"
        }
        read_spef $::env(EXTRACTED_SPEF)
    }
    default {
        error "unknown stage $stage"
    }
}

# the worst path to each endpoint, as many in each path group as are asked for in all
set count $::env(PATH_COUNT)
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    puts [format "PATH %.2f %s %s %s" [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [join $cells ,]]
}
puts "PATHS END"
