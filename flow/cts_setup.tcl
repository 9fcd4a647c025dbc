# ----------------------------------------------------------------
# cts_setup.tcl: clock slew limit and placement guards for the tree
# ----------------------------------------------------------------

# Every pin of the trees, gates and buffers included, is held to 0.15 ns
# at the slow corner, inside sign-off's clock slew limit at the typical
# corner. The limit stays with the database through routing, so that the
# repairs keep to it as well; the sign-off constraints do not carry it.
set_max_transition 0.15 -clock_path [all_clocks]

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells
# keep one site clear on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Under plan 1.1 the upper tree is built here, and the tree builder takes
# the nets below its taps (plan 4.6)
if {$::env(PLAN) eq "1.1"} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
}
