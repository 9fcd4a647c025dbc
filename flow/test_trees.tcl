# ----------------------------------------------------------------
# test_trees.tcl: the pins of the test controls' buffer trees
# ----------------------------------------------------------------
# Sourced by flow/route_report.tcl, which reports their slew, and by
# flow/eco_clock_slew.tcl, which repairs it (TEST_SLEW_REPAIR).

# Input pins, as inst/pin names, of every net that scan_en or test_mode
# drives and of every net behind a buffer or inverter on those nets
proc test_tree_pins {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {scan_en test_mode} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    set pins {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

# The timer's pin for an inst/pin name; fails unless exactly one
proc test_tree_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "test_trees: no single pin $name on the test trees"
    }
    return $pin
}
