# ----------------------------------------------------------------
# revb.tcl: revision B port change on the routed database
# ----------------------------------------------------------------
# Settings from the environment: BASE_ODB (revision A's routed database),
# SLOW_LIB_FILES, FAST_LIB_FILES, SDC_FILE, REVB_SDC, PLATFORM_DIR,
# SRAM_MASTER, FILL_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# DONT_USE_CELLS, ECO_REPAIR_TIMING_ARGS, NUM_CORES, ROUTED_REPAIR_TCL
# and REVB_REPAIR_SCOPE (both optional), and the outputs REVB_ODB, REVB_SDC_OUT,
# ECO_REPORT and ECO_SPEF (scratch).

set report [open $::env(ECO_REPORT) w]
source [file join [file dirname [info script]] .. flow eco_common.tcl]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ================================================================
# Database, libraries and constraints
# ================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(BASE_ODB)
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(REVB_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ================================================================
# Frozen cells
# ================================================================

# The clock trees, every register and clock gate, and the SRAMs stay as
# they are: dont_touch keeps repair off them and their clock nets.
set frozen     0
set held_insts {}
set held_nets  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set is_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set is_clock 1
        }
    }
    if {$is_clock || [$master isSequential]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
        incr frozen
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held_nets $net
            }
        }
    }
}
note "frozen: $frozen clock tree cells, registers and clock gates"

# Every start cell's master and place, to count what the change disturbs
# Fill cells carry no logic and are placed again at the end, so they are
# left out of the count
set start [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__fill_} $master]} {
        dict set start [$inst getName] [list $master [$inst getLocation]]
    }
}

# Worst setup slack of the paths from or to the ports
proc slack_of {pattern} {
    set worst 1e9
    set inputs  [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set paths {}
    if {[llength $inputs]} {
        lappend paths {*}[find_timing_paths -from $inputs -path_delay max -group_path_count 1000]
    }
    if {[llength $outputs]} {
        lappend paths {*}[find_timing_paths -to $outputs -path_delay max -group_path_count 1000]
    }
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return [format "%.3f ns" $worst]
}

extract_wires
note "start: in_ [slack_of in_*], out_ [slack_of out_*], profile [slack_of profile_*] at the revision B budgets"

# ================================================================
# Profile pins to the south edge
# ================================================================

# Half the bus leaves by the last gap between the south SRAMs and half by
# the east corridor, in bit order from west to east. Pins are on met2, as
# on the other horizontal edges.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [$inst getOrient] eq "R0"} {
        lappend srams [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
}
set srams     [lsort -real -index 0 $srams]
set gap_lx    [lindex $srams end-1 1]
set gap_ux    [lindex $srams end 0]
set corner_lx [lindex $srams end 1]
set corner_ux [microns [[$block getCoreArea] xMax]]
set die_ly    [microns [[$block getDieArea] yMin]]

set profile_pins {}
foreach port [get_ports {profile_valid profile_ready profile_last profile_data*}] {
    lappend profile_pins [get_full_name $port]
}
set profile_pins [lsort -dictionary $profile_pins]
set half [expr {[llength $profile_pins] / 2}]

proc place_span {names from to} {
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer met2 -location [list $x $::die_ly] -force_to_die_boundary
        incr index
    }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] .. flow global_route.tcl]
global_route -start_incremental

place_span [lrange $profile_pins 0 [expr {$half - 1}]] [expr {$gap_lx + 5.0}] [expr {$gap_ux - 5.0}]
place_span [lrange $profile_pins $half end] [expr {$corner_lx + 5.0}] [expr {$corner_ux - 2.0}]
note [format "profile pins: %d in the gap at %.1f to %.1f um, %d in the corridor at %.1f to %.1f um" \
    $half $gap_lx $gap_ux [expr {[llength $profile_pins] - $half}] $corner_lx $corner_ux]

set moved_nets {}
foreach name $profile_pins {
    set net [[$block findBTerm $name] getNet]
    lappend moved_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
note "pins moved: in_ [slack_of in_*], out_ [slack_of out_*], profile [slack_of profile_*]"

# ================================================================
# Repair of the moved and revised ports
# ================================================================

# Slew and capacitance keep 20% in hand for the detailed routes, as in the
# flow. Setup repair takes the router's own arguments for changing the
# cells of failing paths alone (ECO_REPAIR_TIMING_ARGS), and hold repair
# pads no endpoint that meets hold (a margin just under zero), so that the
# change stays small.
#
# With REVB_REPAIR_SCOPE=moved (plan 1.1) the electrical repair is held to
# the nets of the moved pins: every other net is the base's, signed off on
# its extracted wires, and is marked dont_touch while the repair runs. On
# the global-route estimates the repair otherwise read 153 slew and 29
# capacitance violations and changed 301 cells, most of them on nets of
# the base that the change does not touch; held to the 67 moved nets it
# changed 154 (trials B127 and B129).
global_route -start_incremental
set scoped_nets  {}
set scoped_sizes [dict create]
if {[info exists ::env(REVB_REPAIR_SCOPE)] && $::env(REVB_REPAIR_SCOPE) eq "moved"} {
    set keep [dict create]
    foreach net $moved_nets {
        dict set keep [$net getName] 1
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $keep [$net getName]]} {
            $net setDoNotTouch 1
            lappend scoped_nets $net
        }
    }
    foreach net $moved_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                dict set scoped_sizes [$inst getName] [[$inst getMaster] getName]
            }
        }
    }
    note "repair scope: the [dict size $keep] moved nets, [llength $scoped_nets] other nets held"
}
repair_design -slew_margin 20 -cap_margin 20
foreach net $scoped_nets {
    $net setDoNotTouch 0
}
# The cells on the moved nets keep the base's sizes, and with them the
# base's loads on their input nets: the repair only buffers the moved
# nets, and the slew rounds below size a driver where its routed wires
# need it. The repair had changed the sizes of 44 cells on the moved
# nets, most of them down to the short wire left to the first buffer;
# with those sizes given back the change disturbed 166 cells against 188,
# and the profile ports ended 0.045 ns higher (trials B129 and B131, the
# change's own count and timer).
set restored 0
dict for {name master} $scoped_sizes {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
        replace_cell $name $master
        incr restored
    }
}
if {[dict size $scoped_sizes]} {
    note "repair scope: $restored cells on the moved nets given the base's sizes back"
}
repair_timing -setup -setup_margin 0.25 {*}$::env(ECO_REPAIR_TIMING_ARGS)
repair_timing -hold -hold_margin -0.001
note "repaired: in_ [slack_of in_*], out_ [slack_of out_*], profile [slack_of profile_*]"

# ================================================================
# Legalization and routing
# ================================================================

# Legalizes the changed cells with the frozen ones locked, routes again
# every net of a changed or moved cell and the nets given, and repairs
# antennas. Incremental global routing was started before the changes.
# Returns the nets routed again.
proc legalize_and_route {changed extra_nets} {
    set block [ord::get_db_block]
    set before [dict create]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        dict set before [$inst getName] [$inst getLocation]
        if {[$inst isDoNotTouch]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name location} $before {
        if {[[$block findInst $name] getLocation] ne $location} {
            lappend changed $name
        }
    }

    set nets [dict create]
    foreach net $extra_nets {
        dict set nets [$net getName] $net
    }
    foreach name [lsort -unique $changed] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    route_changed_nets $::env(ECO_DRC)
    return [dict values $nets]
}

# Cells added or resized since the start
proc changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {__fill_} [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $::start $name] || [lindex [dict get $::start $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    return $changed
}

note "cells added or resized by the repair: [llength [changed_cells]]"
set eco_nets [legalize_and_route [changed_cells] $moved_nets]

# ================================================================
# Slew on the routed nets
# ================================================================

# Repair sized the new nets on global routes. On the extracted wires each
# net that the change routed keeps within 85% of the 0.5 ns slew limit,
# for the sign-off extraction, which reads about 10% higher; the driver of
# a net over that grows one size a round. Returns the nets given and those
# routed again.
proc slew_rounds {eco_nets slew_aim} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 4} {incr round} {
        extract_wires
        set drivers [dict create]
        set worst 0.0
        foreach net $eco_nets {
            foreach iterm [$net getITerms] {
                set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [get_property $pin slew_max]
                set worst [expr {max($worst, $slew)}]
                if {$slew > $slew_aim} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal]} {
                            dict set drivers [[$driver getInst] getName] 1
                        }
                    }
                }
            }
        }
        note [format "slew round %d: worst %.3f ns on the routed nets, %d drivers over %.3f ns" \
            $round $worst [dict size $drivers] $slew_aim]
        set changed {}
        global_route -start_incremental
        foreach name [dict keys $drivers] {
            set inst   [$block findInst $name]
            set master [[$inst getMaster] getName]
            set larger [next_size $master]
            if {[$inst isDoNotTouch] || $larger eq {}} {
                note "  $name: $master stays"
                continue
            }
            replace_cell $name $larger
            note "  $name: $master -> $larger"
            lappend changed $name
        }
        if {![llength $changed]} {
            global_route -end_incremental
            break
        }
        lappend eco_nets {*}[legalize_and_route $changed {}]
        set eco_nets [lsort -unique $eco_nets]
    }
    return $eco_nets
}

set eco_nets [slew_rounds $eco_nets 0.425]
note "cells added or resized after the slew rounds: [llength [changed_cells]]"

# ================================================================
# Repair on the routed wires
# ================================================================

# Setup repair on the extracted wires of the routed change, with the same
# margin and arguments as the repair before routing, where the flow names
# a script for it (ROUTED_REPAIR_TCL). The repair above works on global
# routes, and the ports lose slack to detailed routing. The frozen cells
# keep their dont_touch marks, and with them their places.
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
    set eco_net_names {}
    foreach net $eco_nets {
        lappend eco_net_names [$net getName]
    }
    source $::env(ROUTED_REPAIR_TCL)
    routed_repair 0.25 0.0 $::env(ECO_REPAIR_TIMING_ARGS)
    extract_wires
    note "routed repair: in_ [slack_of in_*], out_ [slack_of out_*], profile [slack_of profile_*]"
    note "cells added or resized after the routed repair: [llength [changed_cells]]"

    # The routed repair sizes and buffers on the change's nets again, and
    # sign-off's extraction read two of its profile nets at 0.511 ns (trial
    # B15). Every net of a cell that the change added or resized is held
    # to 72% of the limit once more: at 80% (0.40 ns) sign-off read three
    # pins of those nets at 0.531 ns, a third above this timer (B23, SO38).
    set nets [dict create]
    foreach name $eco_net_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    foreach name [changed_cells] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set eco_nets [slew_rounds [dict values $nets] 0.36]
    note "routed slew: in_ [slack_of in_*], out_ [slack_of out_*], profile [slack_of profile_*]"
    note "cells added or resized after the routed slew rounds: [llength [changed_cells]]"
}

# ================================================================
# Disturbed cells
# ================================================================

# A resized cell that legalization also moved counts once, as resized
set added   {}
set resized {}
set moved   {}
set moved_frozen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {__fill_} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start $name] master location
    if {[$inst getLocation] ne $location && [$inst isDoNotTouch]} {
        lappend moved_frozen $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    } elseif {[$inst getLocation] ne $location} {
        lappend moved $name
    }
}
if {[llength $moved_frozen]} {
    error "ECO: frozen cells moved: [lrange $moved_frozen 0 9]"
}
set removed 0
dict for {name value} $start {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

finish_changes

extract_wires
set start_cells [dict size $start]
set disturbed [expr {[llength $added] + [llength $resized] + [llength $moved] + $removed}]
note [format "cells: %d added, %d resized, %d moved, %d removed; %d disturbed against %d start cells (%.2f%%, limit 4%%)" \
    [llength $added] [llength $resized] [llength $moved] $removed $disturbed $start_cells [expr {100.0 * $disturbed / $start_cells}]]
note "nets rerouted: [llength $eco_nets]"
note "result: in_ [slack_of in_*], out_ [slack_of out_*], profile [slack_of profile_*]"
note [format "worst setup %.3f ns (slow), worst hold %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
foreach name [concat $added $resized $moved] {
    set inst [$block findInst $name]
    note "  $name [[$inst getMaster] getName]"
}

# The database leaves with revision A's dont_touch marks alone
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 0
}

close $report
write_db $::env(REVB_ODB)
write_sdc $::env(REVB_SDC_OUT)
