# ----------------------------------------------------------------
# lane_regions.tcl: one placement group and fence per lane
# ----------------------------------------------------------------

source [file join [file dirname [info script]] lane_groups.tcl]

set block [ord::get_db_block]
set plan  [lane_floorplan]

# Region edges fall on the site grid and the rows
set site_width [lane_microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [lane_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_lx    [dict get $plan core_lx]
set core_ly    [dict get $plan core_ly]

proc ::lane_snap {value origin step} {
    return [lane_dbu [expr {$origin + round(($value - $origin) / $step) * $step}]]
}

# ================================================================
# Regions
# ================================================================

# Each lane takes its column of the channel from gap midline to gap
# midline, above and below the corridor band. The west end, the east edge
# and the south-east corner stay outside for the shared units.
set midlines [dict get $plan midlines]
set lanes    [llength [dict get $plan centres]]
set regions  {}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set west  [expr {$lane == 0 ? [dict get $plan west_x] : [lindex $midlines [expr {$lane - 1}]]}]
    set east  [expr {$lane == $lanes - 1 ? [dict get $plan east_x] : [lindex $midlines $lane]}]
    set south_east [expr {$lane == $lanes - 1 ? [dict get $plan corner_x] : $east}]

    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType EXCLUSIVE
    set boxes [list \
        [list $west [dict get $plan corridor_uy] $east [dict get $plan channel_uy]] \
        [list $west [dict get $plan channel_ly] $south_east [dict get $plan corridor_ly]]]
    set area 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [lane_snap $lx $core_lx $site_width] [lane_snap $ly $core_ly $row_height] \
            [lane_snap $ux $core_lx $site_width] [lane_snap $uy $core_ly $row_height]
        set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
    }
    dict set regions $lane [list [odb::dbGroup_create $region "lane_$lane"] $area]
}

# ================================================================
# Groups by name
# ================================================================

set members   [lrepeat $lanes 0]
set cell_area [lrepeat $lanes 0.0]
foreach inst [$block getInsts] {
    set lane [lane_of_name [$inst getName]]
    if {$lane < 0 || [[$inst getMaster] isBlock]} {
        continue
    }
    if {$lane >= $lanes} {
        error "lane_regions: [$inst getName] names lane $lane, which has no column"
    }
    [lindex [dict get $regions $lane] 0] addInst $inst
    set master [$inst getMaster]
    lset members $lane [expr {[lindex $members $lane] + 1}]
    lset cell_area $lane [expr {[lindex $cell_area $lane] + \
        [lane_microns [$master getWidth]] * [lane_microns [$master getHeight]]}]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set area [lindex [dict get $regions $lane] 1]
    puts [format "Lane regions: lane %d, %6d cells, %8.0f um2 of cells in %8.0f um2 of region (%.0f%%)" \
        $lane [lindex $members $lane] [lindex $cell_area $lane] $area \
        [expr {100.0 * [lindex $cell_area $lane] / $area}]]
}
