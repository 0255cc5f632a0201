# macro placement of the square-slot derivative. Data flow west to east: the frame buffer on the west edge, the two
# center pairs, the delay lines staggered in the east band. Every macro is found by its master and the plan's
# instance name, and every position follows from the core, the macro sizes and the bands of flow/square/config.mk
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

# each wrapper of the plan holds exactly one macro of a known master
proc find_macro {master instance} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $instance -> base index
    if {$index eq ""} {
        set pattern "(^|\\.)$base\\."
    } else {
        set pattern "(^|\\.)($base\\\[$index\\\]|\[^.\]*\\\[$index\\\]\\.$base)\\."
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $instance ($master): [llength $found] instances found"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# signal inputs of a macro, its clock left out
proc macro_inputs {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
            incr count
        }
    }
    return $count
}

proc stack_inputs {stack} {
    set count 0
    foreach inst $stack {
        incr count [macro_inputs $inst]
    }
    return $count
}

# macro pins lie on M4, so each macro sits on a whole M4 pitch, rounded away from its neighbours
set pin_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

proc snap_down {y} {
    expr {floor($y / $::pin_pitch + 1e-6) * $::pin_pitch}
}

proc snap_up {y} {
    expr {ceil($y / $::pin_pitch - 1e-6) * $::pin_pitch}
}

# a macro that would overlap the halos of one placed before it stops the floorplan, since the bands that set the
# positions are settings
set placed_boxes {}
proc place {inst x y orientation} {
    lassign [macro_size $inst] width height
    foreach {name box} $::placed_boxes {
        lassign $box left bottom right top
        if {$x < $right + 2 * $::halo && $x + $width > $left - 2 * $::halo
                && $y < $top + 2 * $::halo && $y + $height > $bottom - 2 * $::halo} {
            error "illegal macro placement: [$inst getName] within two halos of $name"
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend ::placed_boxes [$inst getName] [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# a column of macros from a bottom edge up, each a halo pair above the one below
proc place_stack {stack x bottom orientation} {
    foreach inst $stack {
        lassign [macro_size $inst] width height
        set bottom [snap_up $bottom]
        place $inst $x $bottom $orientation
        set bottom [expr {$bottom + $height + 2 * $::halo}]
    }
}

proc stack_width {stack} {
    set width 0
    foreach inst $stack {
        set width [expr {max($width, [lindex [macro_size $inst] 0])}]
    }
    return $width
}

# a side-by-side pair of columns. The pins of both face the same way, so one column's pins face the other's back:
# the column with fewer inputs stands on that inside, and the gap between the two is both halos and the rows for
# the hold buffers of its pins. Returns the pair's west column, its east column and the pair's width
proc order_pair {first second pins} {
    set inside [expr {[stack_inputs $first] <= [stack_inputs $second] ? $first : $second}]
    set outside [expr {$inside eq $first ? $second : $first}]
    set gap [expr {2 * $::halo + $::env(PAIR_ROWS)}]
    # pins east: the inside column is the west one; pins west: the east one
    if {$pins eq "east"} {
        set west $inside
        set east $outside
    } else {
        set west $outside
        set east $inside
    }
    list $west $east [expr {[stack_width $west] + $gap}]
}

set frame_buffer [find_macro fakeram7_256x256 u_frame_buffer]
set exponent_ram [find_macro fakeram_256x64 u_exponent_ram]
set pointer_ram [find_macro fakeram7_256x32 u_pointer_ram]
set table_ram [find_macro fakeram_256x64 u_table_ram]
set fft_banks [list [find_macro fakeram7_128x64 {u_fft_bank[0]}] [find_macro fakeram7_128x64 {u_fft_bank[1]}]]
set delay_lines [list [find_macro fakeram_256x128 {u_delay_line[0]}] [find_macro fakeram_256x128 {u_delay_line[1]}]]

# frame buffer on the west edge from the south edge up, mirrored so that its pins face east
lassign [macro_size $frame_buffer] frame_width frame_height
place $frame_buffer $core_left $core_bottom MY

# center pairs, their west edge one band past the frame buffer's halo
set column_left [expr {$core_left + $frame_width + 2 * $halo + $::env(WEST_BAND)}]
set column_top [expr {$core_top - $::env(CLOCK_ROOT_HEIGHT) - $halo}]

# north half, below the clock root area: exponent ram and pointer ram side by side, pins west
lassign [order_pair [list $exponent_ram] [list $pointer_ram] west] west east offset
foreach stack [list $west $east] x [list $column_left [expr {$column_left + $offset}]] {
    set inst [lindex $stack 0]
    lassign [macro_size $inst] width height
    place $inst $x [snap_down [expr {$column_top - $height}]] R0
}

# south half, from the south edge up: table ram beside the two stacked fft banks, mirrored so that pins face east
lassign [order_pair [list $table_ram] $fft_banks east] west east offset
place_stack $west $column_left $core_bottom MY
place_stack $east [expr {$column_left + $offset}] $core_bottom MY

# delay lines staggered in the east band, pins west toward the transform: one on the east edge in the north half,
# the other one column further west in the south half, with the output band between it and the east edge
lassign [macro_size [lindex $delay_lines 0]] delay_width delay_height
place [lindex $delay_lines 0] [expr {$core_right - $delay_width}] [snap_down [expr {$core_top - $delay_height}]] R0
place [lindex $delay_lines 1] [expr {$core_right - $::env(OUTPUT_BAND) - $halo - $delay_width}] $core_bottom R0
