# ----------------------------------------------------------------
# floorplan.tcl: outline and core from the synthesized area
# ----------------------------------------------------------------
# The core width is set by the two SRAM rows and the core height by the
# starting utilization, so the aspect ratio follows from the cell area:
#
#   width  = west clearance + 6 SRAM widths + 5 gaps + east corridor
#          = 50 + 6 x 683.1 + 5 x 60 + 50                 = 4498.6 um
#   height = (cell area + 12 x 0.2845 mm2) / (0.55 x width)
#
# A cell area of 0.83 mm2 gives 7.72 mm2 of core, 1716 um of height and
# a ratio of 2.62. The channel between the rows is what the height leaves
# after two SRAM heights (2 x 416.54 um) and two outer strips (2 x 40 um).
# DIE_AREA and CORE_AREA are set here, before the flow initializes the
# floorplan from them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ================================================================
# Areas from the netlist
# ================================================================

set sram_master $::env(SRAM_MASTER)
set cell_area   0.0
set sram_area   0.0
set sram_count  0
set sram_width  0.0
set sram_height 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        set sram_area   [expr {$sram_area + $area}]
        set sram_width  [microns [$master getWidth]]
        set sram_height [microns [$master getHeight]]
        incr sram_count
    } elseif {[$master isBlock]} {
        utl::error FLW 901 "Unexpected macro [$inst getName] of [$master getName]."
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$sram_count != 12} {
    utl::error FLW 902 "Found $sram_count instances of $sram_master, expected 12."
}

# ================================================================
# Core size
# ================================================================

set utilization    $::env(START_UTILIZATION)
set west_clearance $::env(WEST_CLEARANCE)
set east_corridor  $::env(EAST_CORRIDOR)
set sram_gap       $::env(SRAM_GAP)
set sram_strip     $::env(SRAM_STRIP)

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set row_width   [expr {$west_clearance + 6 * $sram_width + 5 * $sram_gap + $east_corridor}]
set core_width  [expr {ceil($row_width / $site_width) * $site_width}]
set core_area   [expr {($cell_area + $sram_area) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set channel     [expr {$core_height - 2 * $sram_height - 2 * $sram_strip}]
set ratio       [expr {$core_width / $core_height}]

# Die margin of whole sites and rows, room for the pins and the supply straps' ends
set margin_x [expr {round(10.0 / $site_width) * $site_width}]
set margin_y [expr {round(10.0 / $row_height) * $row_height}]

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $margin_x}]
set die_uy  [expr {$core_uy + $margin_y}]

puts [format "Floorplan: cell area          %10.0f um2" $cell_area]
puts [format "Floorplan: SRAM area          %10.0f um2 (%d macros)" $sram_area $sram_count]
puts [format "Floorplan: utilization        %10.2f" $utilization]
puts [format "Floorplan: SRAM row width     %10.2f um" $row_width]
puts [format "Floorplan: core               %10.2f x %.2f um, %.3f mm2" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts [format "Floorplan: die                %10.2f x %.2f um" $die_ux $die_uy]
puts [format "Floorplan: channel height     %10.2f um" $channel]
puts [format "Floorplan: aspect ratio       %10.2f : 1" $ratio]

if {$ratio < 2.5 || $ratio > 2.7} {
    utl::warn FLW 903 [format "Aspect ratio %.2f lies outside 2.5 to 2.7." $ratio]
}

set ::env(DIE_AREA)  [list 0 0 $die_ux $die_uy]
set ::env(CORE_AREA) [list $core_lx $core_ly $core_ux $core_uy]
