# ----------------------------------------------------------------
# check_route.tcl: routed design against the flow's pass conditions
# ----------------------------------------------------------------
# Reads the final DEF in openroad and the route report. Settings come
# from the environment: TECH_LEF, CELL_LEF, MACRO_LEF, DEF_FILE,
# ROUTE_REPORT, PENDING (signoff/pending). A failure whose key stands in
# the pending list is printed as pending; any other ends with exit 1.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_FILE)

set block  [ord::get_db_block]
set failed 0

set pending {}
set file [open $::env(PENDING)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $file

proc verdict {key ok detail} {
    global failed pending
    if {$ok} {
        puts "check $key: pass, $detail"
    } elseif {$key in $pending} {
        puts "check $key: pending, $detail"
    } else {
        puts "check $key: FAIL, $detail"
        set failed 1
    }
}

# ================================================================
# Figures of the route report
# ================================================================

set file [open $::env(ROUTE_REPORT)]
set report [read $file]
close $file

proc figure {pattern} {
    global report
    if {![regexp -line $pattern $report -> value]} {
        puts "check_route: the route report has no line for '$pattern'"
        exit 1
    }
    return $value
}

set setup      [figure {^Report: setup WNS\s+(-?[0-9.]+) ns}]
set hold_slow  [figure {^Report: hold WNS\s+(-?[0-9.]+) ns \(slow\)}]
set hold_fast  [figure {^Report: hold WNS.*, (-?[0-9.]+) ns \(fast\)}]
set drc        [figure {^Report: router DRC\s+([0-9]+) violations}]
set antennas   [figure {^Report: antennas\s+([0-9]+) nets}]

verdict route_setup [expr {$setup >= 0}] "setup WNS $setup ns at the slow corner"
verdict route_hold [expr {$hold_slow >= 0 && $hold_fast >= 0}] "hold WNS $hold_slow ns slow, $hold_fast ns fast"
verdict route_drc [expr {$drc == 0}] "$drc router DRC violations"
verdict route_antenna [expr {$antennas == 0}] "$antennas nets over the antenna ratio"

# ================================================================
# Unrouted nets, supplies and macros in the final DEF
# ================================================================

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict route_unrouted [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] signal nets with two or more pins and no wire [lrange $unrouted 0 4]"

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict route_supply [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] supply pins on no net [lrange $unconnected 0 4]"

set outside {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" ||
        [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] ||
        [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        lappend outside "[$inst getName] [$inst getPlacementStatus]"
    }
}
verdict route_macros [expr {[llength $outside] == 0}] "[llength $outside] SRAMs not fixed inside the die $outside"

if {$failed} {
    puts "check_route: FAIL"
    exit 1
}
puts "check_route: PASS"
