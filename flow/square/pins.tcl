# pin placement of the square-slot derivative: the edges of release 1.x, each interface placed against the macros
# that the square floorplan puts beside it, found by their masters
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

# boxes of a master's instances, south first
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

# input stream on the upper west edge above the frame buffer, beside the fifo
set frame_top [lindex [lindex [macro_boxes fakeram7_256x256] 0] 3]
set_io_pin_constraint -pin_names [port_names s_axis_*] \
    -region [span left [expr {$frame_top + $halo + 2}] [expr {$die_height - 4}]]

# output stream on the east edge in the south half, beside the southern delay line and below the northern one's halo
lassign [macro_boxes fakeram_256x128] south_delay north_delay
set_io_pin_constraint -pin_names [port_names m_axis_*] \
    -region [span right [expr {[lindex $south_delay 1] + 4}] [expr {[lindex $north_delay 1] - $halo - 2}]]

# scan at the south edge, toward the center, between the frame buffer's pin edge and the table ram's column
set frame_right [lindex [lindex [macro_boxes fakeram7_256x256] 0] 2]
set column_left [tcl::mathfunc::min {*}[lmap box [macro_boxes fakeram_256x64] { lindex $box 0 }]]
set_io_pin_constraint -pin_names [port_names scan_*] \
    -region [span bottom [expr {max($frame_right + $halo + 2, $column_left - $halo - 16)}] [expr {$column_left - $halo}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
