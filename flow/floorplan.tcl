# ----------------------------------------------------------------
# floorplan.tcl: frozen outline and its starting utilization
# ----------------------------------------------------------------
# The outline was derived at RTL freeze and is now set by DIE_AREA and
# CORE_AREA. The derivation: the core width is set by the two SRAM rows
# and the core height by a starting utilization of 0.55.
#
#   width  = west clearance + 6 SRAM widths + 5 gaps + east corridor
#          = 50 + 6 x 683.1 + 5 x 60 + 50                 = 4498.6 um
#   height = (cell area + 12 x 0.2845 mm2) / (0.55 x width)
#
# A cell area of 0.83 mm2 gave 7.72 mm2 of core, 1716.32 um of height
# (631 rows) and a ratio of 2.62. The channel between the rows is what
# the height leaves after two SRAM heights (2 x 416.54 um) and two outer
# strips (2 x 40 um). The die adds 22 sites and 4 rows on each side.
# A changed netlist leaves the outline where it is and moves the
# utilization instead, which the floorplan check holds to its band.

set block [ord::get_db_block]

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
# Frozen core against the SRAM rows
# ================================================================

lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set row_width [expr {$::env(WEST_CLEARANCE) + 6 * $sram_width + 5 * $::env(SRAM_GAP) + $::env(EAST_CORRIDOR)}]
set channel   [expr {$core_height - 2 * $sram_height - 2 * $::env(SRAM_STRIP)}]
if {$row_width > $core_width || $channel <= 0} {
    utl::error FLW 904 [format "The SRAM rows (%.2f um wide) do not fit the %.2f x %.2f um core." \
        $row_width $core_width $core_height]
}

set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
lassign $::env(UTILIZATION_BAND) band_low band_high

puts [format "Floorplan: cell area          %10.0f um2" $cell_area]
puts [format "Floorplan: SRAM area          %10.0f um2 (%d macros)" $sram_area $sram_count]
puts [format "Floorplan: SRAM row width     %10.2f um" $row_width]
puts [format "Floorplan: core               %10.2f x %.2f um, %.3f mm2" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts [format "Floorplan: die                %10.2f x %.2f um" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
puts [format "Floorplan: channel height     %10.2f um" $channel]
puts [format "Floorplan: aspect ratio       %10.2f : 1" [expr {$core_width / $core_height}]]
puts [format "Floorplan: utilization        %10.3f (band %.2f to %.2f)" $utilization $band_low $band_high]

if {$utilization < $band_low || $utilization > $band_high} {
    utl::warn FLW 903 [format "Starting utilization %.3f lies outside %.2f to %.2f." \
        $utilization $band_low $band_high]
}
