set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]
set end_checks {
    eco_connect {placement power_grid clocked timed}
    eco_route {route_violations}
    eco_final {placement power_grid clocked timed routed route_violations}
}
if {![dict exists $end_checks $stage]} {
    error "eco stage $stage has no end checks"
}
# as for the layout stages: xor arcs of the fast library, the end checks on the first corner, and the kit's pad layer
# and antenna rules
# and for the routing session, which reads no timing, the global router's notice of that
set allowed {STA-1122 STA-1556 DRT-9890 ANT-9700}
if {$stage eq "eco_route"} {
    lappend allowed GRT-0300
}
check_run -allow $allowed [dict get $end_checks $stage]
source $::env(STAGE_SCRIPT)
