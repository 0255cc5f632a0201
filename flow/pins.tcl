# a grade that takes a release's place in the chip floorplan keeps that release's pins exactly: each signal pin's
# layer and shape are copied from the release's floorplan DEF (PIN_PLACEMENT_DEF), from which its pins never move
if {[info exists ::env(PIN_PLACEMENT_DEF)]} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set channel [open $::env(PIN_PLACEMENT_DEF)]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$tech getDbUnitsPerMicron]} {
        error "pins: $::env(PIN_PLACEMENT_DEF) has no DEF units of [$tech getDbUnitsPerMicron] a micron"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: $::env(PIN_PLACEMENT_DEF) has no PINS section"
    }
    set copied {}
    foreach entry [split $section ";"] {
        if {[string trim $entry] eq "" || [string match "*+ SPECIAL*" $entry]} {
            continue
        }
        set number {(-?\d+)}
        set pattern "^\\s*- (\\S+) .*\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\\s*\\+ PLACED \\( $number $number \\) N\\s*$"
        if {![regexp $pattern $entry -> name layer x1 y1 x2 y2 x y]} {
            error "pins: unparsed pin in $::env(PIN_PLACEMENT_DEF): [string trim $entry]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of $::env(PIN_PLACEMENT_DEF) is no port of this design"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        lappend copied $name
    }
    set missing [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $copied} continue
        $bterm getName
    }]
    if {[llength $missing]} {
        error "pins: $::env(PIN_PLACEMENT_DEF) places no pin for [join $missing {, }]"
    }
    puts "pins: [llength $copied] pins copied from $::env(PIN_PLACEMENT_DEF)"
    return
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle_x [expr {$die_width / 2}]
set halo $::env(MACRO_HALO)

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

proc span {edge low high} {
    format "%s:%.2f-%.2f" $edge $low $high
}

proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
        }
    }
    lsort -real -index 1 $boxes
}

# clocks and resets at the north center, over the clock root area
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n transport_clk transport_rst_n}] \
    -region [span top [expr {$middle_x - 4}] [expr {$middle_x + 4}]]

# input stream on the west edge above the frame buffer, beside the fifo
set frame_top [lindex [lindex [macro_boxes fakeram7_2048x39] 0] 3]
set_io_pin_constraint -pin_names [port_names s_axis_*] \
    -region [span left [expr {$frame_top + $halo + 2}] [expr {$die_height - 4}]]

# output stream on the east edge in the gap between the delay lines
lassign [macro_boxes fakeram_256x128] south_delay north_delay
set_io_pin_constraint -pin_names [port_names m_axis_*] \
    -region [span right [expr {[lindex $south_delay 3] + $halo + 2}] [expr {[lindex $north_delay 1] - $halo - 2}]]

# scan at the south center, west of the fft banks
set_io_pin_constraint -pin_names [port_names scan_*] \
    -region [span bottom [expr {$middle_x - 14}] $middle_x]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
