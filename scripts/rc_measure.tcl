source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(DESIGN_DEF)

# reference extraction, in a session of its own so that another timer may run the measurement
# the technology lef has no via resistance and the extractor takes it from the cut layers, so the kit's values are
# set first, as in the sign-off extraction. without them every via counts as 0 ohm
if {$::env(MEASURE_STEP) eq "extract"} {
    source $::env(KIT_TABLE)
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(EXTRACTED_SPEF)
    exit
}

# port budgets follow the tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set work $::env(WORK_DIR)

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# wire arcs of a path are its driver to load steps after the startpoint, so the clock tree is left out
proc wire_arcs {path_end} {
    set path [$path_end path]
    set pins [$path pins]
    if {[lindex $pins 0] eq [$path_end pin]} {
        set pins [lreverse $pins]
    }
    set first [lsearch -exact $pins [[$path start_path] pin]]
    if {$first < 0} {
        error "no startpoint on the path to [get_full_name [$path_end pin]]"
    }
    set arcs {}
    set previous ""
    foreach pin [lrange $pins $first end] {
        if {$previous ne "" && [$previous is_driver] && [$pin is_load]} {
            lappend arcs [list $previous $pin]
        }
        set previous $pin
    }
    return $arcs
}

# mean of the rising and falling late delays of one wire arc, in ps
proc arc_delay {driver load} {
    set delays {}
    foreach vertex [$load vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge from_pin] ne $driver} continue
            foreach arc [$edge timing_arcs] {
                lappend delays [expr {[$edge arc_delay $arc [sta::cmd_scene] max] * 1e12}]
            }
        }
        $edges finish
    }
    if {[llength $delays] == 0} {
        error "no wire delay between [get_full_name $driver] and [get_full_name $load]"
    }
    expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}
}

proc arc_delays {arcs} {
    lmap arc $arcs { arc_delay {*}$arc }
}

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
write_lines $work/clock_nets.txt $clock_nets

# extracted parasitics, then the table under test
read_spef $::env(EXTRACTED_SPEF)
source $::env(RC_TABLE)
set slacks [list "extracted [sta::worst_slack -max]"]

# worst setup paths, one per endpoint
set ends [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$::env(PATH_COUNT) - 1}]]
set arcs {}
set paths {}
set index 0
foreach end $ends {
    foreach arc [wire_arcs $end] {
        lappend arcs $arc
        lappend paths [list $index [$end slack] [get_full_name [$end pin]]]
    }
    incr index
}
set extracted_delays [arc_delays $arcs]
report_wire_length -net [get_nets *] -detailed_route -verbose -file $work/detailed_lengths.txt

# placement estimate with set_wire_rc
estimate_parasitics -placement -spef_file $work/placement.spef
lappend slacks "placement [sta::worst_slack -max]"
set placement_delays [arc_delays $arcs]

# global route estimate with set_layer_rc, on the same placement with its wires taken off. the flow's own guides
# are the routes that its global route stage timed, and the netlist does not change after that stage
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ROUTING_SETTINGS)
if {$::env(GUIDES) ne ""} {
    read_guides $::env(GUIDES)
} else {
    global_route -allow_congestion
}
report_wire_length -net [get_nets *] -global_route -verbose -file $work/global_route_lengths.txt
estimate_parasitics -global_routing -spef_file $work/global_route.spef
lappend slacks "global_route [sta::worst_slack -max]"
set global_route_delays [arc_delays $arcs]

set lines [list "path\tslack\tendpoint\tnet\tpin_capacitance\tdriver\tload\textracted\tplacement\tglobal_route"]
foreach path $paths arc $arcs from_spef $extracted_delays from_placement $placement_delays \
        from_route $global_route_delays {
    set pins [lmap pin $arc { get_full_name $pin }]
    lassign $arc driver load
    set net [expr {[$load net] ne "NULL" ? [$load net] : [$driver net]}]
    set pin_capacitance [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
    lappend lines [join [concat $path [list [get_full_name $net] $pin_capacitance] $pins \
        $from_spef $from_placement $from_route] \t]
}
write_lines $work/wire_arcs.tsv $lines
write_lines $work/worst_slack.txt $slacks
puts "rc measure: [llength $ends] paths, [llength $arcs] wire arcs in $work"
