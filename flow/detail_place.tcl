# ----------------------------------------------------------------
# detail_place.tcl: placement guards before legalization
# ----------------------------------------------------------------

source [file join [file dirname [info script]] lane_groups.tcl]

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells
# keep one site clear on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
