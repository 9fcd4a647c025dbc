# ----------------------------------------------------------------
# pin_place.tcl: ports by interface and edge
# ----------------------------------------------------------------
# The sample input and clk enter on the west edge between the SRAM rows,
# the pass-through leaves on the east edge in the same order, and the
# profile bus takes the lower part of the east edge next to the profile
# output. The register port takes the west half of the north edge, with
# the test ports beside it. Pins stay on met2 and met3.

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Ports of a bus in bit order, or a single port
proc ports_of {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Spreads ports evenly along one stretch of an edge
proc place_row {names edge layer from to} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set die  [[ord::get_db_block] getDieArea]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ================================================================
# Channel between the SRAM rows
# ================================================================

set sram_master $::env(SRAM_MASTER)
set channel_ly  -1e9
set channel_uy  1e9
set sram_lx     1e9

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set channel_uy [expr {min($channel_uy, [microns [$box yMin]])}]
    } else {
        set channel_ly [expr {max($channel_ly, [microns [$box yMax]])}]
    }
    set sram_lx [expr {min($sram_lx, [microns [$box xMin]])}]
}

if {$channel_ly >= $channel_uy} {
    utl::error FLW 921 "No channel between the SRAM rows; place the macros first."
}

# Pins keep 20 um from the rows' corners
set margin     20.0
set channel_ly [expr {$channel_ly + $margin}]
set channel_uy [expr {$channel_uy - $margin}]
set height     [expr {$channel_uy - $channel_ly}]

# ================================================================
# West edge: sample input, clk and rst_n
# ================================================================

# North to south: sideband, then beams 5 to 0, with the clock and reset
# in the middle of the edge
set sample_fields [concat \
    [ports_of in_valid] [ports_of in_spectrum] [ports_of in_boundary] [ports_of in_cal] \
    [lreverse [ports_of in_channel*]] [lreverse [ports_of in_data*]]]

set middle      [expr {[llength $sample_fields] / 2}]
set west_pins   [concat [lrange $sample_fields 0 [expr {$middle - 1}]] \
    clk rst_n [lrange $sample_fields $middle end]]
place_row [lreverse $west_pins] west met3 $channel_ly $channel_uy

# ================================================================
# East edge: pass-through above, profile bus below
# ================================================================

set profile_share 0.3
set profile_uy    [expr {$channel_ly + $profile_share * $height}]

set pass_pins {}
foreach name $sample_fields {
    lappend pass_pins [regsub {^in_} $name out_]
}
place_row [lreverse $pass_pins] east met3 [expr {$profile_uy + 10.0}] $channel_uy

set profile_pins [concat \
    [ports_of profile_valid] [ports_of profile_ready] [ports_of profile_last] \
    [lreverse [ports_of profile_data*]]]
place_row [lreverse $profile_pins] east met3 $channel_ly $profile_uy

# ================================================================
# North edge: register port, then test
# ================================================================

# The register port spans the west clearance, the first SRAM and the first
# gap, whose wires reach the channel's west end. The test ports follow
# over the second SRAM and the second gap.
set sram_pitch [expr {[microns [[[ord::get_db] findMaster $sram_master] getWidth]] + $::env(SRAM_GAP)}]
set core_lx    [microns [[$block getCoreArea] xMin]]
set port_ux    [expr {$sram_lx + $sram_pitch}]
set test_ux    [expr {$sram_lx + 2 * $sram_pitch}]

set port_pins [concat \
    [ports_of cfg_clk] [ports_of cfg_rst_n] [ports_of cfg_req] [ports_of cfg_write] \
    [ports_of cfg_ack] [ports_of cfg_address*] [ports_of cfg_write_data*] [ports_of cfg_read_data*]]
place_row $port_pins north met2 $core_lx $port_ux

set test_pins [concat \
    [ports_of scan_en] [ports_of test_mode] [ports_of scan_in*] [ports_of scan_out*]]
place_row $test_pins north met2 $port_ux $test_ux

# ================================================================
# Check
# ================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 922 "Ports without a pin: [join $unplaced { }]"
}

puts [format "Pin placement: %d west, %d east, %d north; channel pins from %.1f to %.1f um" \
    [llength $west_pins] [expr {[llength $pass_pins] + [llength $profile_pins]}] \
    [expr {[llength $port_pins] + [llength $test_pins]}] $channel_ly $channel_uy]
