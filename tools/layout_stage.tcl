set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]
set end_checks {
    floorplan {power_grid}
    place {placement power_grid clocked timed}
    cts {placement power_grid clocked timed}
    global_route {placement power_grid clocked timed}
    route {placement power_grid clocked timed routed route_violations antennas}
    final {placement power_grid clocked timed routed route_violations}
    eco {placement power_grid clocked timed routed route_violations}
    views {placement power_grid clocked timed routed route_violations}
}
if {![dict exists $end_checks $stage]} {
    error "layout stage $stage has no end checks"
}
# the fast simple-gate library has xor arcs under conditions that the slow one, which links the netlist, lacks,
# the end checks look at the first corner alone once there are two (the stages report hold at both), and the
# kit's technology lef gives density rules for its pad layer in a form that the router does not read and has no
# antenna rules at all
set allowed {STA-1122 STA-1556 DRT-9890 ANT-9700}
# the timing model of the views leaves out the exceptions with -to, which all lie between registers of the block
# and so have no arc in the model
if {$stage eq "views"} {
    lappend allowed LPN-0006
}
check_run -allow $allowed [dict get $end_checks $stage]
source $::env(STAGE_SCRIPT)
