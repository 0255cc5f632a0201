source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/checks.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $::env(ECO_PATCH)]
set patch [read $handle]
close $handle

# the same layers and adjustments as the global route stage, so that the incremental routes see its capacities
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1

remove_fillers
global_route -start_incremental

# names in the patch are the netlist's; the database escapes bus brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

proc patch_net {reference} {
    global block
    if {[dict exists $reference net_of]} {
        lassign [dict get $reference net_of] name pin
        set net [[find_inst $name] findITerm $pin]
        set net [$net getNet]
    } elseif {[dict exists $reference port]} {
        set net [[$block findBTerm [db_name [dict get $reference port]]] getNet]
    } else {
        set name [db_name [dict get $reference new]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    touch $net
    return $net
}

# new logic cells and registers; a register gets the scan twin of the synthesized flop
set added {}
foreach cell [dict get $patch instances] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
}
set new_flops {}
foreach flop [dict get $patch flops] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [dict get $flop master] -> size flavour]} {
        error "eco: [dict get $flop name] is a [dict get $flop master], which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name [dict get $flop name]]]
    dict for {pin reference} [dict get $flop pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
    lappend new_flops $inst [dict get $flop clock_siblings]
}

# changed registers take their new next-state logic
set orphaned {}
foreach item [dict get $patch reconnect] {
    set iterm [[find_inst [dict get $item instance]] findITerm [dict get $item pin]]
    lappend orphaned [$iterm getNet]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $item net]]
}

# logic that drove only the old inputs goes, and the nets that fed it are routed again
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set removed {}
while {[llength $orphaned]} {
    set net [lindex $orphaned 0]
    set orphaned [lrange $orphaned 1 end]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    set inst [driver_of $net]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
            dict unset touched_nets [$input_net getName]
            odb::dbNet_destroy $input_net
        } else {
            touch $input_net
            lappend orphaned $input_net
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
}
foreach item $removed {
    puts "eco: removed $item"
}

# each new cell starts at the middle of the placed drivers of its inputs and loads of its outputs. the other loads of
# a net that it shares are left out, since a reused net can reach across the die
proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            if {[$iterm isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set centre [neighbour_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# only the new cells move in legalization
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
set existing {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        lappend existing $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $existing {
    $inst setPlacementStatus $status
}
check_placement -verbose

# a new register takes the clock leaf and the scan enable of the nearest register behind the same clock gate,
# and joins the scan chain just ahead of it
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
foreach {inst siblings} $new_flops {
    set nearest ""
    foreach name $siblings {
        set sibling [find_inst $name]
        if {$nearest eq "" || [distance $inst $sibling] < [distance $inst $nearest]} {
            set nearest $sibling
        }
    }
    if {$nearest eq ""} {
        error "eco: [$inst getName] has no register behind its clock gate"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [$nearest findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    $scan_in connect [[$inst findITerm QN] getNet]
    touch [[$inst findITerm CLK] getNet]
    touch [[$inst findITerm SE] getNet]
    touch $chain_net
    touch [[$inst findITerm QN] getNet]
    puts "eco: [$inst getName] clocked as and scanned ahead of [$nearest getName]"
}

# every touched net is routed again from its new pins
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched_nets] nets to route"
global_connect
check_supplies
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/eco_global_route.guide

# the router's own settings are kept with the tools, see DETAILED_ROUTE_ARGS
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
check_wiring

# chain lengths after the insertions, in the stitch step's form; a hop may pass buffers and inverter pairs
proc next_flop {net} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return NULL
}
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    while {$flop ne "NULL" && [llength $flops] < 100000} {
        lappend flops [$flop getName]
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    puts "scan chain $chain: [llength $flops] flops, ends at [lindex $flops end]"
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    trace_chain $chain
}

# fill every gap in the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_final_drc.rpt

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $filler_cells $::env(RESULTS_DIR)/6_final.v

# timing on extracted wires, and the paths through the new logic
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_check_types -max_delay -min_delay -corner $corner -digits 1
}
set new_names [lmap inst $added { $inst getName }]
set new_outputs [get_pins -of_objects [get_cells $new_names] -filter "direction == output"]
set new_inputs [get_pins -of_objects [get_cells $new_names] -filter "direction == input"]
foreach corner $corners {
    foreach delay {max min} {
        report_checks -path_delay $delay -through $new_outputs -corner $corner -group_path_count 5 -digits 1
        report_checks -path_delay $delay -to $new_inputs -corner $corner -group_path_count 5 -digits 1
    }
}
report_design_area
