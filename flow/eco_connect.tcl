source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/checks.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set handle [open $::env(ECO_PATCH)]
set patch [read $handle]
close $handle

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
        set net [[[find_inst $name] findITerm $pin] getNet]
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

# spare pins leave their tie nets for the patch's nets, and the changed registers take their new inputs
set used [dict create]
set orphaned {}
foreach item [dict get $patch connections] {
    set inst [find_inst [dict get $item instance]]
    set iterm [$inst findITerm [dict get $item pin]]
    if {$iterm eq "NULL"} {
        error "eco: [dict get $item instance] has no pin [dict get $item pin]"
    }
    # a used spare and the tie net that it leaves are no longer held for a later change
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $old_net setDoNotTouch 0
        touch $old_net
        lappend orphaned $old_net
        $iterm disconnect
    }
    $iterm connect [patch_net [dict get $item net]]
    if {[string match spare_* [$inst getName]]} {
        dict set used [$inst getName] [[$inst getMaster] getName]
    }
}

# a net that the change leaves with a driver alone loses its wires; the cell that drove it keeps its inputs
set freed {}
foreach net [lsort -unique $orphaned] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
    set iterm [lindex [$net getITerms] 0]
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && ![string match TIE* $master]} {
        lappend freed "[[$iterm getInst] getName] $master"
    }
}
foreach item $freed {
    puts "eco: freed $item"
}

# a used spare flop keeps its clock and joins the scan chain just ahead of the nearest chain register on its clock
# net; hops between a spare and its chain neighbours stay short that way
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc on_chain {inst} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm SI] getNet]
    expr {$net ne "NULL" && ![string match spare_* [$net getName]]}
}

set chained_spares {}
foreach flop [dict get $patch flops] {
    set inst [find_inst [dict get $flop spare]]
    set clock [[$inst findITerm CLK] getNet]
    set nearest ""
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [string match spare_* [$other getName]] || ![on_chain $other]} continue
        if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} {
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "eco: [$inst getName] shares its clock net with no register on a scan chain"
    }
    foreach pin {SE SI} {
        set iterm [$inst findITerm $pin]
        [$iterm getNet] setDoNotTouch 0
        touch [$iterm getNet]
        $iterm disconnect
    }
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [$nearest findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    $scan_in connect [[$inst findITerm QN] getNet]
    touch [[$inst findITerm SE] getNet]
    touch $chain_net
    touch [[$inst findITerm QN] getNet]
    puts "eco: [$inst getName] holds [dict get $flop register], scanned ahead of [$nearest getName]"
    lappend chained_spares [$inst getName]
}
set handle [open $::env(RESULTS_DIR)/eco_chained_spares.txt w]
puts $handle [join $chained_spares "\n"]
close $handle

# every touched net is routed again from its new pins, with the wires of all others held
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $handle $name
}
close $handle
dict for {name master} $used {
    puts "eco: used $name $master"
}
puts "eco: [dict size $used] spares used, [llength $freed] cells freed, [dict size $touched_nets] nets to route"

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

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set flops {}
    while {$flop ne "NULL" && [llength $flops] < 100000} {
        lappend flops [$flop getName]
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    puts "scan chain $chain: [llength $flops] flops, ends at [lindex $flops end]"
}

write_db $::env(RESULTS_DIR)/eco_connected.odb
write_def $::env(RESULTS_DIR)/eco_connected.def
