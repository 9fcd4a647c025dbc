# ----------------------------------------------------------------
# macro_place.tcl: two SRAM rows, one column per lane
# ----------------------------------------------------------------
# Bank 0 of every lane goes into the north row and bank 1 into the south
# row, lane i in column i from the west. The north row is mirrored (MX),
# so that in both rows the read port's edge (dout1) faces the channel and
# the write port's edge faces the outer strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ================================================================
# Find the SRAMs
# ================================================================

set sram_master $::env(SRAM_MASTER)
array set column {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
        utl::error FLW 911 "SRAM $name names no lane."
    }
    if {[regexp {bank_?(north|0)\M} $name]} {
        set row north
    } elseif {[regexp {bank_?(south|1)\M} $name]} {
        set row south
    } else {
        utl::error FLW 912 "SRAM $name names no bank of the north or south row."
    }
    if {[info exists column($row,$lane)]} {
        utl::error FLW 913 "Two SRAMs for lane $lane in the $row row."
    }
    set column($row,$lane) $inst
    puts "Macro placement: lane $lane $row row <- $name"
}

if {[array size column] != 12} {
    utl::error FLW 914 "Matched [array size column] SRAMs, expected 12."
}
for {set lane 0} {$lane < 6} {incr lane} {
    foreach row {north south} {
        if {![info exists column($row,$lane)]} {
            utl::error FLW 915 "No SRAM for lane $lane in the $row row."
        }
    }
}

# ================================================================
# Row positions
# ================================================================

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]

set master      [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]

set west_clearance $::env(WEST_CLEARANCE)
set sram_gap       $::env(SRAM_GAP)
set sram_strip     $::env(SRAM_STRIP)

# Columns of SRAMs routed cleanly with the macro's top edge 0.8 to 1.5 um
# above a multiple of 6.9 um, and overflowed at 2.5 and 3.6 um. The outer
# strip is stretched or shrunk by up to half that grid to land each row's
# top edge 1.15 um above a grid line.
set top_grid   6.9
set top_offset 1.15

proc aligned_top {top grid offset} {
    return [expr {floor(($top - $offset) / $grid + 0.5) * $grid + $offset}]
}

set south_top [aligned_top [expr {$core_ly + $sram_strip + $sram_height}] $top_grid $top_offset]
set north_top [aligned_top [expr {$core_uy - $sram_strip}] $top_grid $top_offset]
set south_y   [snap [expr {$south_top - $sram_height}] 0.005]
set north_y   [snap [expr {$north_top - $sram_height}] 0.005]

puts [format "Macro placement: south strip %.2f um, north strip %.2f um, channel %.2f um" \
    [expr {$south_y - $core_ly}] [expr {$core_uy - $north_y - $sram_height}] \
    [expr {$north_y - $south_y - $sram_height}]]

# ================================================================
# Placement
# ================================================================

for {set lane 0} {$lane < 6} {incr lane} {
    set x [expr {$core_lx + [snap [expr {$west_clearance + $lane * ($sram_width + $sram_gap)}] $site_width]}]

    set inst $column(north,$lane)
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    $inst setPlacementStatus FIRM

    set inst $column(south,$lane)
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

foreach key [lsort [array names column]] {
    set inst $column($key)
    set box  [$inst getBBox]
    puts [format "Macro placement: %-6s %-60s %-3s (%.3f %.3f) to (%.3f %.3f), top mod %.1f = %.2f" \
        $key [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        $top_grid [expr {fmod([microns [$box yMax]], $top_grid)}]]
}
