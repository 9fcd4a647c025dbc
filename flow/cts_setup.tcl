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

# Under the lane fences (plan 1.1 with LANE_FENCES=1) the upper tree is built here, and the tree builder takes
# the nets below its taps (plan 4.6). CLOCK_TRUNK=0 leaves it to the tree
# builder alone, to compare the fenced lanes under release 1.0's tree.
if {$::env(LANE_FENCES) && $::env(CLOCK_TRUNK)} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
}

# The tree builder puts no new cell inside a fence, so with the lanes
# fenced it built its trees from the corridor and the strips, and after
# routing 25,000 of 31,000 tree pins were over the slew limit (runs R35 to
# R42). The fences are lifted for the tree stage and set again after its
# legalization (cts_repair.tcl), where the tree's cells join their lanes.
if {$::env(LANE_FENCES)} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "Clock tree: lane fences lifted for the tree stage"
}
