# ----------------------------------------------------------------
# global_route.tcl: routing capacity and guards before global route
# ----------------------------------------------------------------

source [file join [file dirname [info script]] lane_groups.tcl]

# Capacity kept back on each layer for the detailed router, most on met1
# under the cell pins and the rails. Set here rather than in the
# floorplan, because the global placer reads the same values and would
# spread the cells to match them.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00

# Repair after global routing keeps 20% of each slew limit in hand for
# the detours of detailed routing, which no later repair sees
set ::env(SLEW_MARGIN) 20

# The trees' nets above their leaves keep to the low-resistance layers
# (CLOCK_LAYERS_TCL)
if {[info exists ::env(CLOCK_LAYERS_TCL)] && $::env(CLOCK_LAYERS_TCL) ne ""} {
    source $::env(CLOCK_LAYERS_TCL)
}

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells
# keep one site clear on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
