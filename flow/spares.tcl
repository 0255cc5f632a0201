set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# one cluster, the same everywhere, in the flavour and drive of the synthesized logic
set cluster_cells {
    flop  SDFHx1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   4
    ao32  AO32x1_ASAP7_75t_R  3
    ao21  AO21x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R 1
    and2  AND2x2_ASAP7_75t_R  1
    nand2 NAND2x1_ASAP7_75t_R 1
    nor2  NOR2x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R  1
    buf   BUFx2_ASAP7_75t_R   1
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set pins_per_tie 14

# a checkerboard lattice puts a site within one pitch, in x plus y, of every point; legalization spreads a
# cluster by a few microns, which the 20 um bound from any register leaves room for
set pitch [ord::microns_to_dbu 16]
set reach [ord::microns_to_dbu 16]

proc manhattan {ax ay bx by} {
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest point of the standard-cell rows, with room for a cell
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set cell_room [ord::microns_to_dbu 2]
proc on_rows {x y} {
    set best {}
    set best_distance -1
    foreach box $::row_boxes {
        set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - $::cell_room)}]
        set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [manhattan $x $y $near_x $near_y]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list $near_x $near_y]
        }
    }
    list {*}$best $best_distance
}

# unit clock gates and the registers on their branches
set gate_of_net {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_* [$inst getName]]} {
        dict set gate_of_net [[$inst findITerm GCLK] getNet] $inst
    }
}
set registers {}
set gated {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend registers $inst
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $gate_of_net $net]} {
        lappend gated [list {*}[centre $inst] [dict get $gate_of_net $net]]
    }
}

# lattice sites that lie on rows or close to them
set sites {}
set row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set column 0
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {($row + $column) % 2 == 0} {
            lassign [on_rows $x $y] site_x site_y distance
            if {$distance <= $pitch / 2} {
                lappend sites [list $site_x $site_y]
            }
        }
        incr column
    }
    incr row
}
set lattice_sites [llength $sites]

# a register still out of reach gets a site of its own, next to it
foreach inst $registers {
    lassign [centre $inst] x y
    set covered 0
    foreach site $sites {
        if {[manhattan $x $y {*}$site] <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lassign [on_rows $x $y] site_x site_y
        lappend sites [list $site_x $site_y]
    }
}

# registers of each gate within reach of a site, most first; with none, the nearest gated register's gate
proc gate_votes {x y} {
    set votes {}
    set nearest {}
    set nearest_distance -1
    foreach entry $::gated {
        lassign $entry register_x register_y gate
        set distance [manhattan $x $y $register_x $register_y]
        if {$distance <= $::reach} {
            dict incr votes [$gate getName]
        }
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest [$gate getName]
        }
    }
    if {[dict size $votes] == 0} {
        return [list $nearest 0]
    }
    lsort -stride 2 -index 1 -integer -decreasing $votes
}

# a cluster's two flops hang on the two gates with the most registers around it, so that a unit at the border of
# another has spare flops of its own; with one gated unit around, both take its gate
set site_votes {}
set flop_gates {}
foreach site $sites {
    set votes [gate_votes {*}$site]
    lappend site_votes $votes
    set first [lindex $votes 0]
    lappend flop_gates [list $first [expr {[llength $votes] > 2 ? [lindex $votes 2] : $first}]]
}

# every unit gate gets at least six spare flops, enough for a change of the dialnorm's five registers, taken over
# from gates with more at the sites where the unit has the most registers
set minimum_flops 6
proc flop_count {gate} {
    llength [lsearch -all -exact [concat {*}$::flop_gates] $gate]
}
foreach gate [lsort [lmap net [dict keys $gate_of_net] { [dict get $gate_of_net $net] getName }]] {
    set candidates {}
    set index 0
    foreach votes $site_votes {
        if {[dict exists $votes $gate] && [dict get $votes $gate] > 0} {
            lappend candidates [list $index [dict get $votes $gate]]
        }
        incr index
    }
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
        set index [lindex $candidate 0]
        foreach slot {1 0} {
            set current [lindex $flop_gates $index $slot]
            if {[flop_count $gate] < $minimum_flops && $current ne $gate && [flop_count $current] > $minimum_flops} {
                lset flop_gates $index $slot $gate
            }
        }
    }
    if {[flop_count $gate] < $minimum_flops} {
        puts "spare flops: $gate has [flop_count $gate], fewer than $minimum_flops"
    }
}

# cells stacked on the site, tied low by ties of their own cluster, outputs open; detailed placement spreads them
set cluster 0
foreach site $sites gates $flop_gates {
    set inputs {}
    set members {}
    foreach {kind name count} $cluster_cells {
        set master [$db findMaster $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    set gate [$block findInst [lindex $gates $index]]
                    $iterm connect [[$gate findITerm GCLK] getNet]
                } else {
                    lappend inputs $iterm
                }
            }
        }
    }
    set tie_count [expr {([llength $inputs] + $pins_per_tie - 1) / $pins_per_tie}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_low "spare_${cluster}_tielo_$tie"]
        set net [odb::dbNet_create $block "spare_${cluster}_low_$tie"]
        [$inst findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $pins_per_tie}] [expr {($tie + 1) * $pins_per_tie - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend members $inst
    }
    lappend members [odb::dbInst_create $block $tie_high "spare_${cluster}_tiehi_0"]

    # spare flops stay free for the clock tree builder, which stops on a flop that may not be touched
    foreach inst $members {
        $inst setLocation {*}$site
        $inst setPlacementStatus PLACED
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "spare cluster $cluster at [lmap value $site { ord::dbu_to_microns $value }] on [join $gates { and }]"
    incr cluster
}
puts "spare clusters: $cluster, $lattice_sites on the lattice and [expr {$cluster - $lattice_sites}] for registers out of reach"
