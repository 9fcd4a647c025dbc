# ----------------------------------------------------------------
# check_port_budgets.tcl: revision B port budgets on the routed layout
# ----------------------------------------------------------------
# Settings come from the environment: SLOW_LIB_FILES, FAST_LIB_FILES,
# ODB_FILE, SDC_FILE, PROJECT_ROOT, RC_RULES, SPEF_FILE (scratch) and, for the
# deliberate fault, FAULT_SCRIPT.

set input_delay  4.5
set output_delay 5.0

# ================================================================
# Routed database, extraction and constraints
# ================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)

source $::env(PROJECT_ROOT)/flow/extract_wires.tcl
extract_corners $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Revision B budgets, from the same clock reference as the constraints
set clk_edge [at_mean_arrival clk]
set_input_delay  {*}$clk_edge -max $input_delay  [get_ports in_*]
set_output_delay {*}$clk_edge -max $output_delay [get_ports out_*]

if {[info exists ::env(FAULT_SCRIPT)]} {
    source $::env(FAULT_SCRIPT)
}

set block  [ord::get_db_block]
set failed 0

proc verdict {name ok detail} {
    global failed
    if {$ok} {
        puts "check $name: PASS $detail"
    } else {
        puts "check $name: FAIL $detail"
        set failed 1
    }
}

# ================================================================
# Worst slack of each port group
# ================================================================

# Worst path from or to the ports, as {slack port}, or {} when there is none
proc worst_path {side ports delay corner} {
    set paths [find_timing_paths -$side $ports -path_delay $delay -scenes $corner \
        -sort_by_slack -group_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            continue
        }
        set port [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $port]]
        }
    }
    return $worst
}

proc group_slacks {groups} {
    set slacks {}
    foreach check {{max slow} {min slow} {min fast}} {
        set worst {}
        foreach {side ports} $groups {
            if {![llength $ports]} {
                continue
            }
            set path [worst_path $side $ports {*}$check]
            if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
                set worst $path
            }
        }
        lappend slacks $worst
    }
    return $slacks
}

proc slack_text {slacks} {
    set text {}
    foreach label {"setup" "hold" "hold"} corner {slow slow fast} worst $slacks {
        if {[llength $worst]} {
            lappend text [format "%s %.3f ns %s at %s" $label [lindex $worst 0] $corner [lindex $worst 1]]
        } else {
            lappend text "$label $corner unread"
        }
    }
    join $text ", "
}

proc slacks_met {slacks} {
    foreach worst $slacks {
        if {![llength $worst] || [lindex $worst 0] < 0} {
            return 0
        }
    }
    return 1
}

set sample_inputs  [get_ports -quiet in_*]
set sample_outputs [get_ports -quiet out_*]
set profile_ports  [get_ports -quiet profile_*]

set slacks [group_slacks [list from $sample_inputs]]
verdict port_in [expr {[llength $sample_inputs] && [slacks_met $slacks]}] \
    "[slack_text $slacks] ([llength $sample_inputs] ports, input delay $input_delay ns)"

set slacks [group_slacks [list to $sample_outputs]]
verdict port_out [expr {[llength $sample_outputs] && [slacks_met $slacks]}] \
    "[slack_text $slacks] ([llength $sample_outputs] ports, output delay $output_delay ns)"

set profile_inputs  [get_ports -quiet profile_* -filter "direction == input"]
set profile_outputs [get_ports -quiet profile_* -filter "direction == output"]
set profile_slacks  [group_slacks [list from $profile_inputs to $profile_outputs]]

# ================================================================
# Delay per mm of a buffered route
# ================================================================

# Measured at the slow corner on the pass-through bus: the worst path
# into each feed stage and each out_ port that runs through buffers and
# inverters alone over 1 mm or more, from the launching register's
# output to the end. The figure carries the fixed delay of the first and
# last stages, the port buffer among them, so it lies above the cost of
# one more mm of the same route.
set minimum_length 1000.0

proc pin_location {pin} {
    set block [ord::get_db_block]
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set box  [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Wire length on each layer of a routed net, added to lengths
proc add_wire_lengths {net lengths} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set layer [[$decoder getLayer] getName]
            lassign [$decoder getPoint] x y
            if {[llength $last] && [lindex $last 0] eq $layer} {
                dict incr lengths $layer [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
            }
            set last [list $layer $x $y]
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set last [lreplace $last 0 0 [[$decoder getLayer] getName]]
        } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $lengths
}

set bus_ends [concat [get_pins -quiet {u_sample_feed.stage*.beam_word*.word*/D}] $sample_outputs]
set per_mm   {}
set lengths  [dict create]
set single   [dict create]
foreach end $bus_ends {
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow -sort_by_slack] 0]
    if {$path eq ""} {
        continue
    }
    set points [get_property $path points]
    if {[llength $points] < 2} {
        continue
    }
    set start [get_property [lindex $points 0] pin]
    set stop  [get_property [lindex $points end] pin]
    set length [distance [pin_location $start] [pin_location $stop]]
    if {$length < $minimum_length} {
        continue
    }

    set repeated 1
    set drivers  {}
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_full_name [get_property $pin instance]]
        if {![dict exists $single $cell]} {
            dict set single $cell [expr {[llength [get_pins -of_objects [get_cells $cell] -filter "direction == input"]] == 1}]
        }
        set repeated [expr {$repeated && [dict get $single $cell]}]
        lappend drivers $pin
    }
    if {!$repeated} {
        continue
    }

    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lappend per_mm [expr {$delay / $length * 1000.0}]
    foreach pin [concat [list $start] $drivers] {
        set lengths [add_wire_lengths [$block findNet [get_full_name [get_nets -of_objects $pin]]] $lengths]
    }
}

set wire_delay ""
if {[llength $per_mm]} {
    set sorted     [lsort -real $per_mm]
    set wire_delay [lindex $sorted [expr {[llength $sorted] / 2}]]
    set total      [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set shares     [lmap layer [lsort [dict keys $lengths]] {
        format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]}]
    verdict wire_delay 1 [format "%.3f ns/mm at the slow corner, median of %d buffered pass-through paths of 1 mm or more (%.3f to %.3f), wire %s" \
        $wire_delay [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [join $shares ", "]]
} else {
    verdict wire_delay 0 "no buffered pass-through path of 1 mm or more to measure"
}

# ================================================================
# Profile ports moved to the south edge
# ================================================================

# The eastern third of the south edge, and the SRAMs that a route from
# the channel must pass round
set die         [$block getDieArea]
set units       [expr {double([$block getDbUnitsPerMicron])}]
set edge_low    [expr {([$die xMin] + 2.0 * [$die dx] / 3.0) / $units}]
set edge_high   [expr {[$die xMax] / $units}]
set edge_y      [expr {[$die yMin] / $units}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / $units}}]
    }
}

# Distance from a point to the edge straight down and with the detour
# to the nearest column that no SRAM below the point covers
proc edge_distances {x y} {
    global edge_low edge_high edge_y macro_boxes
    set straight_x [expr {min(max($x, $edge_low), $edge_high)}]
    set straight   [expr {abs($x - $straight_x) + $y - $edge_y}]

    set candidates [list $straight_x $edge_low $edge_high]
    foreach box $macro_boxes {
        lassign $box low bottom high top
        if {$bottom < $y} {
            lappend candidates $low $high
        }
    }
    set around ""
    foreach column $candidates {
        if {$column < $edge_low || $column > $edge_high} {
            continue
        }
        set blocked 0
        foreach box $macro_boxes {
            lassign $box low bottom high top
            if {$bottom < $y && $column > $low && $column < $high} {
                set blocked 1
            }
        }
        set length [expr {abs($x - $column) + $y - $edge_y}]
        if {!$blocked && ($around eq "" || $length < $around)} {
            set around $length
        }
    }
    return [list $straight $around]
}

set worst_estimate {}
set unread         0
foreach port $profile_ports {
    set name  [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set path  [lindex [find_timing_paths -[expr {$input ? "from" : "to"}] $port -path_delay max -scenes slow -sort_by_slack] 0]
    if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
        verdict $name 0 "estimate unread: no timed setup path"
        incr unread
        continue
    }
    set slack [get_property $path slack]

    # The register beside the port buffer, or the buffer where more logic follows
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_property $pin instance]]
            if {[lindex $cells end] ne $cell} {
                lappend cells $cell
            }
        }
    }
    if {![llength $cells]} {
        verdict $name 0 "estimate unread: no cell on the path"
        incr unread
        continue
    }
    if {[llength $cells] <= 2} {
        set cell [lindex $cells [expr {$input ? "end" : 0}]]
        set kind register
    } else {
        set cell [lindex $cells [expr {$input ? 0 : "end"}]]
        set kind "port buffer"
    }

    set box   [[$block findInst $cell] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set now   [distance [list $x $y] [pin_location $port]]
    lassign [edge_distances $x $y] straight around
    if {$around eq "" || $wire_delay eq ""} {
        verdict $name 0 "estimate unread: no route to the south edge or no delay per mm"
        incr unread
        continue
    }
    set extra    [expr {$around - $now}]
    set estimate [expr {$slack - max($extra, 0.0) * $wire_delay / 1000.0}]
    if {![llength $worst_estimate] || $estimate < [lindex $worst_estimate 0]} {
        set worst_estimate [list $estimate $name]
    }
    set detour [expr {$around > $straight + 0.5 ? [format " (%.0f um without the detour round the SRAMs)" $straight] : ""}]
    verdict $name [expr {$estimate >= 0}] [format "estimate: setup %.3f ns at the revision B pin (measured %.3f ns now), %s %.0f um from its pin and %.0f um from the south edge's eastern third%s" \
        $estimate $slack $kind $now $around $detour]
}

# Moving the pins only lengthens the profile paths, so hold is taken as measured
set ok [expr {[llength $profile_ports] && [slacks_met $profile_slacks] && !$unread
    && [llength $worst_estimate] && [lindex $worst_estimate 0] >= 0}]
verdict port_profile $ok [format "%s (%d ports); estimate at the revision B pins: worst setup %s" \
    [slack_text $profile_slacks] [llength $profile_ports] \
    [expr {[llength $worst_estimate] ? [format "%.3f ns at %s" {*}$worst_estimate] : "unread"}]]

if {$failed} {
    puts "check_port_budgets: FAIL"
    exit 1
}
puts "check_port_budgets: PASS"
