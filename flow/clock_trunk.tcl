# ----------------------------------------------------------------
# clock_trunk.tcl: clk trunk from the west pin to six column taps
# ----------------------------------------------------------------

source [file join [file dirname [info script]] lane_groups.tcl]

set block [ord::get_db_block]
set plan  [lane_floorplan]
set ::trunk_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set ::trunk_tap      [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

set row_height [lane_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [lane_microns [[lindex [$block getRows] 0] getSpacing]]
set core_lx    [dict get $plan core_lx]
set core_ly    [dict get $plan core_ly]
set trunk_y    [expr {$core_ly + floor(([dict get $plan middle] - $core_ly) / $row_height) * $row_height}]

# Cell centred on a point, on the site grid and in the row at y
proc ::trunk_cell {name master x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    set lx [expr {$x - [lane_microns [$master getWidth]] / 2.0}]
    set lx [expr {$::trunk_core_lx + round(($lx - $::trunk_core_lx) / $::trunk_site) * $::trunk_site}]
    $inst setLocation [lane_dbu $lx] [lane_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Chain of stages at the given x, driven from net; returns the last net.
# Each net takes its driver's name with _net behind it: the routed netlist
# may not give a net and a cell one name, since a Verilog reader refuses
# a cell whose name a wire already has.
proc ::trunk_chain {prefix master net xs y} {
    set block [ord::get_db_block]
    set index 0
    foreach x $xs {
        incr index
        set inst [trunk_cell "${prefix}_$index" $master $x $y]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "${prefix}_${index}_net"]
        [$inst findITerm Y] connect $net
        lappend ::trunk_nets $net
        lappend ::trunk_cells $inst
    }
    return $net
}

# Points from a to b, first at a, count of them, b not included
proc ::trunk_points {a b count} {
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [expr {$a + $i * ($b - $a) / double($count)}]
    }
    return $points
}

set ::trunk_core_lx $core_lx
set ::trunk_site    $site_width
set ::trunk_nets    {}
set ::trunk_cells   {}

# ================================================================
# Tap places between the met4 straps
# ================================================================

set straps {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "met4" && [$wire getDY] > [$wire getDX]
                && [lane_microns [$wire yMin]] < [dict get $plan middle] && [lane_microns [$wire yMax]] > [dict get $plan middle]} {
                lappend straps [lane_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            }
        }
    }
}
set straps [lsort -real -unique $straps]
if {[llength $straps] < 2} {
    error "clock_trunk: no met4 straps cross the channel's middle"
}

proc ::trunk_between_straps {straps x} {
    for {set i 1} {$i < [llength $straps]} {incr i} {
        if {[lindex $straps $i] > $x} {
            return [expr {([lindex $straps [expr {$i - 1}]] + [lindex $straps $i]) / 2.0}]
        }
    }
    return $x
}

# ================================================================
# Trunk, branches and taps
# ================================================================

# Pin to C in 8 stages, C to each half-centre H in 4, H to each tap in 4.
# The branch into H's own column runs out and back along the corridor, so
# that its 4 stages drive the same 186 um as its neighbours' (plan 4.6).
set centres  [dict get $plan centres]
set midlines [dict get $plan midlines]
set lanes    [llength $centres]
if {$lanes != 6} {
    error "clock_trunk: the trunk is planned for six columns, not $lanes"
}

set clk_net [$block findNet clk]
set sinks {}
foreach iterm [$clk_net getITerms] {
    lappend sinks $iterm
}

set centre_x [lindex $midlines 2]
set pin_x    [expr {$core_lx + 3.0}]
set trunk    [trunk_chain clk_trunk $::trunk_inverter $clk_net [trunk_points $pin_x $centre_x 8] $trunk_y]

set tap_nets [dict create]
foreach {side half outer inner} {west 1 0 2 east 4 5 3} {
    set half_x [lindex $centres $half]
    set branch [trunk_chain clk_branch_$side $::trunk_inverter $trunk \
        [trunk_points $centre_x $half_x 4] $trunk_y]
    foreach lane [list $outer $inner] {
        set tap_x [trunk_between_straps $straps [lindex $centres $lane]]
        set last [trunk_chain clk_spoke_$lane $::trunk_inverter $branch \
            [trunk_points $half_x $tap_x 4] $trunk_y]
        dict set tap_nets $lane [list $last $tap_x]
    }
    set tap_x [trunk_between_straps $straps $half_x]
    set step  [expr {([lindex $centres $inner] - $half_x) / 4.0}]
    set last  [trunk_chain clk_spoke_$half $::trunk_inverter $branch \
        [list $half_x [expr {$half_x + $step}] [expr {$half_x + 2 * $step}] [expr {$half_x + $step}]] \
        [expr {$trunk_y + 2 * $row_height}]]
    dict set tap_nets $half [list $last $tap_x]
}

# The taps: one buffer each, whose net the tree builder takes below
set taps {}
foreach lane [lsort -integer [dict keys $tap_nets]] {
    lassign [dict get $tap_nets $lane] net tap_x
    set inst [trunk_cell clk_tap_$lane $::trunk_tap $tap_x [expr {$trunk_y - 2 * $row_height}]]
    [$inst findITerm A] connect $net
    set tap_net [odb::dbNet_create $block clk_tap_${lane}_net]
    [$inst findITerm X] connect $tap_net
    lappend ::trunk_cells $inst
    dict set taps $lane $tap_net
}

# ================================================================
# Sinks to their column's tap
# ================================================================

set moved [lrepeat $lanes 0]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set lane [lane_column_of $plan [lane_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    $iterm disconnect
    $iterm connect [dict get $taps $lane]
    lset moved $lane [expr {[lindex $moved $lane] + 1}]
}
puts "Clock trunk: [llength $::trunk_cells] cells, sinks per tap $moved"

# ================================================================
# Clock gates at their registers
# ================================================================

# The placer puts each clock gate by its enable's logic, up to 450 um
# from the registers it gates, and the gate then drives that distance on
# its own into the root of its bank's tree: after routing, 25,466 tree
# pins were over the slew limit, the worst at such roots (run R36). Each
# gate moves to the centre of its registers before the tree is built.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match "*dlclkp*" [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    incr moved_gates
}
puts "Clock trunk: $moved_gates clock gates moved to the centre of their registers"

# ================================================================
# Rules and protection
# ================================================================

# The trunk's nets alone take double spacing; the trees below the taps
# route at the default rule. The trunk is held, so that the tree builder,
# given the whole clock, builds only below the taps. Given the tap nets
# and the 671 gated nets by name instead, it built each tree alone and the
# registers' arrivals spread over 3.2 ns (plan 4.6).
create_ndr -name clock_trunk -spacing *2
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $::trunk_nets {$net getName}]]

# ================================================================
# Tap balance
# ================================================================

# Arrival at each tap's input on the placed trunk; the taps must agree
# within 30 ps at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach lane [lsort -integer [dict keys $taps]] {
    set pin [get_pins clk_tap_$lane/A]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall]) / 2.0}]
    lappend arrivals $arrival
    puts [format "Clock trunk: tap %d at x %.1f um, arrival %.3f ns" $lane \
        [lane_microns [[[$block findInst clk_tap_$lane] getBBox] xMin]] $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "Clock trunk: tap balance %.3f ns" $spread]
unset_propagated_clock [all_clocks]
if {$spread > 0.030} {
    error [format "clock_trunk: taps differ by %.3f ns, over 0.030" $spread]
}
