read_sdc $::env(SDC_FILE)
source [file join [file dirname $::env(PLATFORM_TCL)] rc.tcl]
set_dont_use $dont_use
# a platform that caps fanout has repair buffer every net above the cap; the sign-off reads no such limit
if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
}
