# ----------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ----------------------------------------------------------------
# Reads a placed DEF in openroad. Settings come from the environment:
# TECH_LEF, CELL_LEF, MACRO_LEF, DEF_FILE, SYNTH_AREA (um2 of the
# synthesized cells), START_UTILIZATION, UTILIZATION_BAND, DIE_AREA,
# CORE_AREA, MAX_ROUTING_LAYER. Every check
# prints one line; any failure ends the session with exit 1.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_FILE)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set failed 0

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {name ok detail} {
    global failed
    if {$ok} {
        puts "check $name: pass, $detail"
    } else {
        puts "check $name: FAIL, $detail"
        set failed 1
    }
}

# ================================================================
# Outline and starting utilization
# ================================================================

set die   [$block getDieArea]
set core  [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline_ratio [expr {$ratio >= 2.5 && $ratio <= 2.7}] \
    [format "die %.1f x %.1f um, ratio %.2f (2.5 to 2.7, long axis west to east)" \
    [microns [$die dx]] [microns [$die dy]] $ratio]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set srams {}
set sram_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        set box [$inst getBBox]
        set sram_area [expr {$sram_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
}

set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($::env(SYNTH_AREA) + $sram_area) / $core_area}]
lassign $::env(UTILIZATION_BAND) band_low band_high
verdict start_utilization [expr {$utilization >= $band_low && $utilization <= $band_high}] \
    [format "synthesized cells %.0f um2 and SRAMs %.0f um2 over a %.3f mm2 core: %.3f (%.2f to %.2f, frozen at %.2f)" \
    $::env(SYNTH_AREA) $sram_area [expr {$core_area / 1e6}] $utilization $band_low $band_high $::env(START_UTILIZATION)]

# Die and core exactly as frozen with the RTL
set outline_faults {}
foreach {name box setting} [list die $die $::env(DIE_AREA) core $core $::env(CORE_AREA)] {
    set drawn [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set frozen {}
    foreach value $setting {
        lappend frozen [expr {round($value * [$block getDbUnitsPerMicron])}]
    }
    if {$drawn ne $frozen} {
        lappend outline_faults "$name $drawn (frozen $frozen)"
    }
}
verdict outline_frozen [expr {[llength $outline_faults] == 0}] \
    [format "die %.2f x %.2f um, %.0f um2; faults: %s" [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]]}] $outline_faults]

# ================================================================
# Macros: rows, orientation, gaps
# ================================================================

verdict macro_count [expr {[llength $srams] == 12}] "[llength $srams] SRAMs (12)"

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows(north) {}
set rows(south) {}
set orientation_faults {}
set inside_faults {}
foreach inst $srams {
    set box  [$inst getBBox]
    set name [$inst getName]
    set row  [expr {[$box yMin] > $middle ? "north" : "south"}]
    lappend rows($row) [list [$box xMin] [$box xMax] $name]

    # Bank 0 in the north row with dout1 facing south, bank 1 in the south
    # row as drawn, dout1 facing north
    set wanted [expr {$row eq "north" ? "MX" : "R0"}]
    set bank   [expr {[string match *bank_north* $name] ? "north" : "south"}]
    if {[$inst getOrient] ne $wanted || $bank ne $row} {
        lappend orientation_faults "$name [$inst getOrient] in the $row row"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend inside_faults $name
    }
}
verdict macro_orientation [expr {[llength $orientation_faults] == 0}] \
    "north row MX (dout1 south), south row R0 (dout1 north); faults: [llength $orientation_faults] $orientation_faults"
verdict macro_inside_core [expr {[llength $inside_faults] == 0}] "outside: [llength $inside_faults] $inside_faults"

set least_gap 1e9
foreach row {north south} {
    set sorted [lsort -integer -index 0 $rows($row)]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[microns [lindex $sorted $index 0]] - [microns [lindex $sorted [expr {$index - 1}] 1]]}]
        set least_gap [expr {min($least_gap, $gap)}]
    }
}
verdict macro_gaps [expr {$least_gap >= 50.0 && [llength $rows(north)] == 6 && [llength $rows(south)] == 6}] \
    [format "six SRAMs a row, least gap %.1f um (50 um at least)" $least_gap]

# ================================================================
# Pins: edges and layers
# ================================================================

set top_layer    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set width        [$die dx]
set side_faults  {}
set layer_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer} {
                lappend layer_faults "$name on [$layer getName]"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set west  [expr {$x <= [$die xMin] + 1000}]
    set east  [expr {$x >= [$die xMax] - 1000}]
    set north [expr {$y >= [$die yMax] - 1000}]
    if {[string match in_* $name] || $name in {clk rst_n}} {
        set ok $west
    } elseif {[string match out_* $name]} {
        set ok $east
    } elseif {[string match profile_* $name]} {
        set ok [expr {$east && $y < ([$die yMin] + [$die yMax]) / 2}]
    } elseif {[string match cfg_* $name]} {
        set ok [expr {$north && $x < [$die xMin] + $width / 2}]
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set ok [expr {$north && $x < [$die xMin] + $width / 2}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend side_faults [format "%s at (%.1f, %.1f)" $name [microns $x] [microns $y]]
    }
}
verdict pin_sides [expr {[llength $side_faults] == 0}] \
    "in_ west, out_ east, profile_ east lower half, cfg_ and test north west half; faults: [llength $side_faults] [lrange $side_faults 0 9]"
verdict pin_layers [expr {[llength $layer_faults] == 0}] \
    "signal pins up to $::env(MAX_ROUTING_LAYER); faults: [llength $layer_faults] [lrange $layer_faults 0 9]"

# ================================================================
# Scan: every flip-flop on one of sixteen chains
# ================================================================

# Walks a chain back from its scan output through buffers and scan
# flip-flops to the scan input that feeds it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a flop's clock pin, through clock gates, buffers
# and inverters, or empty where none is reached
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            foreach port [$net getBTerms] {
                return [$port getName]
            }
            return ""
        }
        set cell  [$source getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set plain_flops 0
set scan_flops  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__df* $master] || [string match sky130_fd_sc_hd__edf* $master]} {
        incr plain_flops
    } elseif {[string match sky130_fd_sc_hd__sdf* $master] || [string match sky130_fd_sc_hd__sedf* $master]} {
        lappend scan_flops [$inst getName]
    }
}
verdict scan_replaced [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flip-flops, $plain_flops plain ones"

set on_chain 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domains {}
    set reached 0
    while {$net ne "NULL"} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            # The net is driven by a port: the chain must start at its scan input
            foreach port [$net getBTerms] {
                if {[$port getName] eq "scan_in\[$chain\]"} {
                    set reached 1
                }
            }
            break
        }
        set inst [$source getInst]
        set next [$inst findITerm SCD]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        } else {
            incr length
            lappend domains [clock_port_of $inst]
        }
        if {$next eq "NULL" || $length > 5000} {
            break
        }
        set net [$next getNet]
    }
    set domains [lsort -unique $domains]
    lappend lengths $length
    incr on_chain $length
    set wanted [expr {$chain == 15 ? "cfg_clk" : "clk"}]
    if {!$reached || $domains ne $wanted} {
        lappend chain_faults "chain $chain ($length flops, reached scan_in $reached, domains $domains)"
    }
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $on_chain == [llength $scan_flops]}] \
    "$on_chain of [llength $scan_flops] flip-flops on chains of $lengths; chain 15 cfg_clk alone; faults: $chain_faults"

set clk_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
verdict scan_balance [expr {$spread <= 1}] "chains 0 to 14 differ by $spread flip-flops (1 at most)"

if {$failed} {
    puts "check_floorplan: FAIL"
    exit 1
}
puts "check_floorplan: PASS"
