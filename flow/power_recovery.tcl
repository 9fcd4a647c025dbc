# ----------------------------------------------------------------
# power_recovery.tcl: cells one size down where slack and slew allow
# ----------------------------------------------------------------
# Sourced by the global route stage's hook (global_route_repair.tcl) and
# by the power recovery stage on routed wires (eco_power.tcl) when
# POWER_RECOVERY is set. Defines power_recovery, which takes logic cells
# and data buffers with POWER_RECOVERY_SLACK (ns) or more of setup slack
# one size down, best slack first, on the parasitics that the caller has
# loaded, and keeps the smaller cell only while
#   - the setup slack through its output stays at POWER_RECOVERY_KEEP or
#     more,
#   - every pin of its output net keeps its slew at POWER_RECOVERY_SLEW
#     or under (the design's limit is 0.5 ns), and
#   - the hold slack through its output, and through the output of each
#     driver of its inputs (which a smaller load makes faster), stays at
#     POWER_RECOVERY_HOLD or more.
# Cells that drive clock nets, cells marked dont_touch, registers, clock
# gates, delay cells, cells on nets without a timed path (the test
# control trees under case analysis) and every cell on a path from an
# input port or to an output port are left alone: the base check times
# revision B's port paths on global-route estimates once the profile
# pins have moved, and with smaller cells on them it read out_ at
# +0.261 ns against the 0.30 ns that it needs (R105 with B105). The
# caller opens the report (::report) that note writes to.

source [file join [file dirname [info script]] eco_common.tcl]

# A number from a slack or slew property; a pin without a timed path
# reads as empty
proc reading {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        return {}
    }
    return $value
}

# Cells on the port paths: walked forward from every input port but the
# clocks (direction forward), or back from every output port (back),
# through cells that are not sequential (registers, latches, clock gates,
# the SRAMs and other cells than logic end the walk)
set ::sequential_masters [dict create]
proc sequential {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::sequential_masters $master]} {
        set cell [get_cells [$inst getName]]
        dict set ::sequential_masters $master \
            [expr {[[$inst getMaster] getType] ne "CORE" || [get_property $cell is_sequential]}]
    }
    return [dict get $::sequential_masters $master]
}
proc walk_ports {direction} {
    set block [ord::get_db_block]
    set found [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk cfg_clk}} {
            continue
        }
        if {($direction eq "forward" && [$bterm getIoType] eq "INPUT")
            || ($direction eq "back" && [$bterm getIoType] eq "OUTPUT")} {
            lappend nets $net
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $found $name] || [sequential $inst]} {
                    continue
                }
                dict set found $name 1
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net isSpecial]} {
                        continue
                    }
                    if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
# Whether a pin of the output net of the named cell is over the slew bound
proc slew_over {name bound} {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        set value [reading $pin slew_max]
        if {$value ne {} && $value > $bound} {
            return 1
        }
    }
    return 0
}

# The recovery itself; returns {name master-before master-after} for
# each cell taken down a size
proc power_recovery {} {
    set slack_min_candidate $::env(POWER_RECOVERY_SLACK)
    set keep  $::env(POWER_RECOVERY_KEEP)
    set slew  $::env(POWER_RECOVERY_SLEW)
    set hold  $::env(POWER_RECOVERY_HOLD)
    set block [ord::get_db_block]
    set port_cells [dict merge [walk_ports forward] [walk_ports back]]
    note "port paths: [dict size $port_cells] cells left alone"

    # Candidates: logic cells and data buffers above their smallest size,
    # with one output, POWER_RECOVERY_SLACK or more of setup slack and
    # POWER_RECOVERY_HOLD or more of hold slack through it
    set candidates {}
    foreach cell [get_cells *] {
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {$lib_cell eq ""} {
            continue
        }
        set master [get_name $lib_cell]
        if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master -> family size] || $size < 2} {
            continue
        }
        if {[regexp {^(sdf|df|dl|sdl|clk|conb|fill|tap|decap|diode|ebuf|einv|lpflow)} $family]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst isDoNotTouch] || [dict exists $port_cells [get_full_name $cell]]} {
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $outputs]]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            continue
        }
        set setup_slack [reading $outputs slack_max]
        set hold_slack  [reading $outputs slack_min]
        if {$setup_slack eq {} || $hold_slack eq {}} {
            continue
        }
        if {$setup_slack >= $slack_min_candidate && $hold_slack >= $hold} {
            lappend candidates [list [get_full_name $cell] $setup_slack]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]

    # One size down each, best slack first, kept only within the three bounds
    set changed {}
    set refused [dict create slack 0 slew 0 hold 0]
    foreach candidate $candidates {
        set name [lindex $candidate 0]
        set cell [get_cells $name]
        set master [get_name [get_lib_cells -of_objects $cell]]
        set smaller [smaller_size $master]
        if {$smaller eq {}} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set drivers {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set input_net [get_nets -quiet -of_objects $input]
            if {$input_net ne ""} {
                lappend drivers {*}[get_pins -quiet -of_objects $input_net -filter "direction == output"]
            }
        }
        replace_cell $cell [get_lib_cells */$smaller]

        set why {}
        set setup_slack [reading $output slack_max]
        if {$setup_slack eq {} || $setup_slack < $keep} {
            set why slack
        }
        if {$why eq {} && [slew_over $name $slew]} {
            set why slew
        }
        if {$why eq {}} {
            foreach pin [concat $output $drivers] {
                set value [reading $pin slack_min]
                if {$value ne {} && $value < $hold} {
                    set why hold
                    break
                }
            }
        }
        if {$why eq {}} {
            lappend changed [list $name $master $smaller]
        } else {
            dict incr refused $why
            replace_cell $cell [get_lib_cells */$master]
        }
    }
    note "candidates: [llength $candidates] cells with [format %.2f $slack_min_candidate] ns of setup slack or more"
    note "resized down: [llength $changed]; kept at their size for slack [dict get $refused slack],\
 slew [dict get $refused slew], hold [dict get $refused hold]"
    return $changed
}
