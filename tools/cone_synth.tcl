set_thread_count 1

# the run-time copies of the libraries hold the spare masters alone, with areas that price each by its scarcity
set handle [open $::env(CONE_DONT_USE)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
read_liberty -dont_use $dont_use {*}$::env(CONE_LIBS)

read_rtl -top spare_cone $::env(CONE_RTL)
link_design spare_cone
read_sdc $::env(CONE_SDC)
synthesize -effort medium
report_cell_usage -flat
write_netlist -flat $::env(CONE_NETLIST)
