# floorplan of the square-slot derivative: the slot's outline, its own macro and pin placement, then scan flops,
# taps and the power grid as for release 1.x
source $::env(FLOW_DIR)/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/checks.tcl

# outline, snapped to whole sites and rows so that nothing is lost at the edges
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set site_master [$library findSite $site]
    }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# the slot bounds the die on each side
set slot 169.9
if {$die_width > $slot || $die_height > $slot} {
    error "floorplan: die of [format %.3f $die_width] x [format %.3f $die_height] um is larger than the slot of $slot um"
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $make_tracks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/square/macros.tcl
check_macros

# the swap replaces instances, so the constraints are read after it and find the scan flops;
# scan inputs stay open until the chains are stitched after placement
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
check_constraints

source $::env(FLOW_DIR)/square/pins.tcl

# rows and taps
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_DIR)/power_grid.tcl
check_supplies

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
