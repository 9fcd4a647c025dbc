# ----------------------------------------------------------------
# scan_stitch.tcl: sixteen scan chains stitched by location
# ----------------------------------------------------------------
# Chain 15 holds the cfg_clk domain alone and chains 0 to 14 share the clk
# domain, so no chain crosses clocks and none needs a lockup latch. The clk
# flip-flops are cut into 15 stripes from west to east, and each stripe is
# walked in bands from south to north, turning at the end of each band.
# Runs before port buffering, so that scan_in and scan_out get their
# buffers with the other ports.

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ================================================================
# Rough placement
# ================================================================

# With every pin fixed, the flow skips its placement without pins. The
# cells are then placed here once, roughly, for the order of the chains;
# the flow's global placement starts again from the middle of the core.
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density $::env(PLACE_DENSITY)
}

# ================================================================
# Scan flip-flops by clock
# ================================================================

set chains    16
set band      20.0
array set domain {clk {} cfg_clk {}}

foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
        continue
    }
    set name   [$inst getName]
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] != 1 || ![info exists domain([get_name $clocks])]} {
        utl::error FLW 941 "Scan flip-flop $name is not clocked by clk or cfg_clk alone."
    }
    lassign [$inst getLocation] x y
    lappend domain([get_name $clocks]) [list $inst [microns $x] [microns $y]]
}

# Walks a set of flip-flops in bands of y, turning at each band's end
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set clk_flops [lsort -real -index 1 $domain(clk)]
set stripes   [expr {$chains - 1}]
set count     [llength $clk_flops]
for {set chain 0} {$chain < $stripes} {incr chain} {
    set first [expr {$chain * $count / $stripes}]
    set last  [expr {($chain + 1) * $count / $stripes - 1}]
    set order($chain) [serpentine [lrange $clk_flops $first $last] $band]
}
set order([expr {$chains - 1}]) [serpentine $domain(cfg_clk) $band]

# ================================================================
# Stitching
# ================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 942 "No port $name."
    }
    return $bterm
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set flops $order($chain)
    if {[llength $flops] < 2} {
        utl::error FLW 943 "Scan chain $chain has [llength $flops] flip-flops."
    }

    # A synchronizer's first stage must not end a chain
    if {[string match "*first_stage*" [[lindex $flops end] getName]]} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    # Head: scan_in drives the first scan input
    set scan_in [port_net "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # Tail: the last output replaces the tie cell on scan_out
    set scan_out [port_net "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        set drivers [$tie_net getITerms]
        if {[llength $drivers] == 1 && [[[[lindex $drivers 0] getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set tie [[lindex $drivers 0] getInst]
            [lindex $drivers 0] disconnect
            if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $net

    puts [format "Scan chain %2d: %5d flip-flops, %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
