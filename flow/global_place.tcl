# ----------------------------------------------------------------
# global_place.tcl: placement guards before global placement
# ----------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells
# keep one site clear on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ================================================================
# SRAM columns
# ================================================================

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# One entry for each SRAM: orientation and box, west to east
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set box [$inst getBBox]
        lappend macros [list [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set south_row [lsort -real -index 1 [lsearch -all -inline -index 0 $macros R0]]
set north_row [lsort -real -index 1 [lsearch -all -inline -index 0 $macros MX]]

# ================================================================
# Soft blockages in the SRAM gaps' mouths
# ================================================================

# The gaps carry the write port and the outer read address bits around
# each macro. A soft blockage at the channel end of every gap keeps the
# global placer from filling the gap's mouth, where global routing
# would otherwise overflow. Cells may still go there in legalization.
set depth     $::env(GAP_BLOCKAGE_DEPTH)
set blockages 0

foreach row [expr {$depth > 0 ? [list $south_row $north_row] : {}}] {
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] orient west_lx west_ly west_ux west_uy
        lassign [lindex $row $i] orient east_lx east_ly east_ux east_uy
        if {$orient eq "R0"} {
            set region [list $west_ux [expr {$west_uy - $depth}] $east_lx $west_uy]
        } else {
            set region [list $west_ux $west_ly $east_lx [expr {$west_ly + $depth}]]
        }
        create_blockage -region $region -soft
        incr blockages
    }
}
puts "Global placement: $blockages soft blockages, $depth um deep, in the SRAM gaps"

# Under the lane fences (plan 1.1 with LANE_FENCES=1) the fences leave the shared units less of the channel,
# and the placer pushed about 1,600 of their cells into the gaps and the
# strips beyond the SRAMs, so that 1,667 nets had to cross the north row
# through its gaps and global routing failed (run R29). The placer keeps
# off the whole band beyond each row; the write ports' buffers and the
# port buffers still go there in legalization.
if {$::env(LANE_FENCES)} {
    create_blockage -region [list $core_lx $core_ly $core_ux [lindex $south_row 0 4]] -soft
    create_blockage -region [list $core_lx [lindex $north_row 0 2] $core_ux $core_uy] -soft
    puts "Global placement: soft blockages over both SRAM rows and their strips"
}

# ================================================================
# Revision B corridor
# ================================================================

# Revision B moves the profile bus to the eastern third of the south edge.
# Its wires and any buffers reach the profile output through the strip
# under the last south SRAM, the last south gap and the east corridor. A
# soft blockage keeps placement out of them; a hard one would also fail
# the tap cells that stand there, which the rows keep for that revision.
set corridor_lx [lindex $south_row end-1 3]
set corridor_uy [lindex $south_row end 4]
create_blockage -region [list $corridor_lx $core_ly $core_ux $corridor_uy] -soft
puts [format "Global placement: revision B corridor from %.1f um east, up to %.1f um" \
    $corridor_lx $corridor_uy]
